Flux-ramp demodulator specification
===================================

``flux_readout`` demodulates the flux-ramp samples of 1,024 microcalorimeter
pixels, turns each ramp period of each pixel into one unwrapped flux word,
triggers on pulses in the flux stream and fits every pulse record to a
template. It is built in IHP SG13G2 for a 150 MHz core clock. The top level
holds four copies of one hardened partition, ``flux_partition``, as
``u_partition_0`` to ``u_partition_3``. Each partition serves two lanes
(``LANES`` = 2, 1 is also accepted) of 128 resonator channels.

The ports and registers are specified in the interface document. This
document gives the function, the number formats, the memories and their
schedules, the resets and the latency budget. The Python reference model
(``model/flux_model.py``) follows it bit for bit.

Data flow
---------

Each partition receives one AXI4-Stream beat per cycle with one complex
sample for each lane. Channels arrive in the fixed order 0 to 127, so a
channel recurs every 128 beats. A flux-ramp period holds 32 samples of every
channel, which is 4,096 beats. Both lanes of a partition carry the same
channel in the same beat.

.. list-table:: Units of a lane
   :header-rows: 1

   * - Unit
     - Function
   * - ``sample_input``
     - input register, beat position and period tracking
   * - ``phase_cordic``
     - atan2(Q, I) of every sample (one a lane)
   * - ``ramp_reference``
     - sine and cosine of the ramp phase of each sample index
   * - ``ramp_accumulator``
     - products and per-channel I and Q sums in two two-port memories
   * - ``flux_cordic``
     - atan2 of the final sums, the flux phase (one a lane)
   * - ``flux_unwrap``
     - unwrapping against the previous period, flux word output (shared)
   * - ``trigger_fit``
     - slope trigger, record fit, clear walk (shared)
   * - ``event_divider``, ``event_queue``
     - arrival-time fraction and the 16-event queue

Beat position
~~~~~~~~~~~~~

Only beats with ``sample_tvalid`` high count. A beat with ``sample_tuser``
high has position 0 and starts a new period. Any other beat takes the
previous position plus one, and position 4,095 is followed by position 0,
which also starts a new period. The channel of a beat is position bits 6 to
0 and its sample index ``k`` is position bits 11 to 7.

After ``core_rst_n`` is released and after every MBIST run, beats are
discarded until the first beat with ``sample_tuser``. A ``sample_tuser`` that
arrives early or late therefore restarts the period at once, and a missing
one leaves the period at its nominal length. A channel whose sample 31 is
cut off by an early ``sample_tuser`` gives no flux word for that period.
Because the release of ``core_rst_n`` passes through the reset
synchronizers, a beat sampled at any of the first four rising edges of
``core_clk`` after ``core_rst_n`` rises can be ignored. From the fifth edge
on, every beat counts.

Every period start toggles the period parity, which selects the sum bank.
The period tag is a 4-bit number kept by the partition for each period. A
period started by ``sample_tuser`` takes its tag from the partition's
``sample_tag`` input of the same beat. A period started by the position
wrap takes the previous tag plus one, modulo 16.

Sample format
~~~~~~~~~~~~~

Lane ``l`` of a partition uses ``sample_tdata`` bits ``32l+15`` to ``32l``
for I and bits ``32l+31`` to ``32l+16`` for Q, both signed 16-bit.

CORDIC
~~~~~~

Both arctangents use the same vectoring CORDIC, with input width ``N`` (16
for the phase, 18 for the flux) and internal width ``W = N + 4``. The angle
``Z`` has 20 bits, in units of 2\ :sup:`-20` of a turn, and wraps.

1. Pre-rotate. If x < 0, set X = -x, Y = -y and Z = 2\ :sup:`19`; otherwise
   X = x, Y = y and Z = 0. Then shift X and Y left by 2 bits into W bits.
2. Run iterations i = 0 to 15. If Y >= 0, X' = X + (Y >>> i),
   Y' = Y - (X >>> i) and Z' = Z + A(i); otherwise X' = X - (Y >>> i),
   Y' = Y + (X >>> i) and Z' = Z - A(i). ``>>>`` is an arithmetic shift.
3. Round. The result is (Z + 8) >> 4, modulo 2\ :sup:`16`, read as a signed
   16-bit phase in units of 2\ :sup:`-16` of a turn.

The angle table A(0) to A(15) is round(2\ :sup:`20` atan(2\ :sup:`-i`) / 2π):

   131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81,
   41, 20, 10, 5

No value overflows W bits. An input of x = y = 0 gives whatever these steps
give.

Phase
~~~~~

``phase_cordic`` computes the phase ``p`` = atan2(Q, I) of every sample with
N = 16. It runs two iterations a pipeline stage.

Ramp reference
~~~~~~~~~~~~~~

Register ``RAMP.QUANTA`` (``q``, 0 to 31) gives the number of flux quanta per
ramp period. Sample index ``k`` has the reference index
m = (q k) mod 32, and the reference values are

   C(m) = round(32767 cos(2πm/32)),  S(m) = round(32767 sin(2πm/32))

both signed 16-bit. The quarter wave, S(0) to S(8), is 0, 6393, 12539, 18204,
23170, 27245, 30273, 32137, 32767; the other values follow by symmetry.

Ramp sums
~~~~~~~~~

For each sample the accumulator forms the terms

   tI = (p C(m)) >>> 5,  tQ = (p S(m)) >>> 5

from the 32-bit products, and adds them to the channel's sums, ``SI`` and
``SQ``, both signed 32-bit and wrapping (they cannot overflow). Sample 0 of a
channel writes its terms without reading. The sums live in the I-sum and
Q-sum memories of the lane at address {parity, channel}.

Flux phase
~~~~~~~~~~

After sample 31 of a channel the final sums go to ``flux_cordic``. It first
normalises them: s is the smallest shift from 0 to 14 for which both
SI >>> s and SQ >>> s lie in -2\ :sup:`17` to 2\ :sup:`17` - 1. The CORDIC
then computes the flux phase ``v`` = atan2(SQ >>> s, SI >>> s) with N = 18.

Unwrap
~~~~~~

A flux word ``U`` is a signed 16-bit number in units of 2\ :sup:`-12` of a
flux quantum, so it spans ±8 quanta and wraps beyond them. The new phase in
12 bits is f12 = ((v + 8) >> 4) mod 4096. With the channel's previous word
``U0`` from the state memory:

   d = (f12 - U0[11:0]) mod 4096, read as signed 12-bit
   U = (U0 + d) mod 65536

so the low 12 bits of ``U`` always equal f12. ``U`` is written back and sent
on ``flux_tdata``. A cleared word is 0.

Slope trigger
~~~~~~~~~~~~~

Each channel of each lane has a 16-bit trigger state ``T`` and a 64-bit
history or record word ``H``. Without an open record (T[15] = 0), T[14:12]
counts the samples seen since the last clear or close, saturating at 4, and
T[11:0] is 0. ``H`` holds the last four flux words, h0 (newest, H[15:0]) to
h3 (oldest, H[63:48]).

When a new flux word ``U`` arrives for the channel, the trigger fires if
``TRIGGER.ENABLE`` is set, four samples have been seen, and the slope
sext16(U - h1), a 16-bit wrapped difference, is at least
``TRIGGER.THRESHOLD`` (signed 16-bit). If it does not fire, ``H`` shifts to
{h2, h1, h0, U} and the count rises by one.

From release 1.1, ``TRIGGER.POLARITY`` selects the sign of the pulses. At 0
the trigger fires as above. At 1 it fires where the slope is below
``TRIGGER.THRESHOLD``, strictly, which catches pulses that fall in flux, as
from a SQUID coupled with the opposite sign. The enable, the four-sample
rule, the baseline and the record fit are the same at either polarity, so
the energy and arrival time of a falling pulse come out with its sign. A
slope equal to the threshold fires at polarity 0 and not at 1.

When it fires, a record opens with ``U`` as tap 0. The baseline is
b = (h0 + h1 + h2 + h3) >>> 3, a signed 15-bit number, formed from the
signed 16-bit words in 18 bits. The trigger state becomes T = {1, b}.

Record fit
~~~~~~~~~~

At every sample of an open record, tap ``j`` of the template set chosen by
``RECORD.SET`` gives the template value ``A(j)`` and its derivative ``D(j)``
(both signed 16-bit), and

   x = U - 2b (signed 17-bit)
   ET = ET + ((A(j) x) >>> 13)
   ED = ED + ((D(j) x) >>> 13)

with both fit sums signed 28-bit, wrapping (they cannot overflow at 256
taps). Tap 0 starts both sums at zero. While open, ``H`` holds the tap index
in H[63:56], ET in H[55:28] and ED in H[27:0], and the tap index of the next
sample is j + 1.

The record closes at the sample whose tap index j is at least
``RECORD.TAPS`` (the record length less one). A record of one tap closes at
its trigger sample. The close makes one event and clears the channel: T and
H become 0, so the four-sample hold-off restarts and the closing sample is
not counted in it.

Events
~~~~~~

A closed record yields its energy ``ET`` and an arrival-time fraction

   F = sign(ED) sign(ET) min(floor(\|ED\| 4096 / \|ET\|), 32767)

as signed 16-bit, with F = 0 when ET = 0 and the sign negative when exactly
one of ED and ET is negative. The event carries partition, lane, channel,
the period tag of the period whose flux word closed it, ET and F. The
arrival of the pulse is the record's first period, which is the close
period less ``RECORD.TAPS``, plus F / 4096 of a period. A period cut short
before channel 127 is skipped by every record open across it, which then
closes one period later.

The partition's queue holds 16 events. An event that finds it full is
dropped and counted in ``PSTATUS.DROPPED``.

The top merges the four queues round robin, one event at most every four
cycles, and writes each event as two 64-bit beats into the event FIFO. The
timestamp is the 48-bit ramp period count of the close, extended from the
event's tag: with ``R`` the count that the top latched at that partition's
last ``sample_tuser``, the timestamp is R + sext4(tag - R[3:0]), so an event
may be up to 8 periods behind or 7 ahead of ``R``. Timestamps are right as
long as no more than seven ``sample_tuser`` in a row are missing. Whole
events that find no room for both beats in the FIFO are dropped and counted
in ``EVENT_DROP``. Events of one partition leave in the order they closed.

Memories and their schedules
----------------------------

Every macro sits behind a wrapper that registers its read data in flops
beside it, ties ``A_DLY`` and ``B_DLY`` to 1 and brings out its BIST port to
a collar.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Words
   * - I sums, Q sums
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2 a lane
     - address {parity, channel}, one signed 32-bit sum
   * - flux and trigger state
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1 a partition
     - word c: {U lane 1, U lane 0}; word 128+c: {T lane 1, T lane 0}
   * - history or record
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1 a partition
     - address {lane, channel}: ``H``
   * - templates
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1 a partition
     - address tap: {D set 1, A set 1, D set 0, A set 0}, 16 bits each
   * - event FIFO
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1 in the top
     - one event beat
   * - raw-record capture
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1 in the top
     - four flux words, sample n in word n/4, bits 16(n mod 4)+15 to 16(n mod 4)

The design holds 30 macros at two lanes and 22 at one.

Sum memories
~~~~~~~~~~~~

Port A reads and port B writes the same address three cycles later, every
cycle. The same address is read again only 128 cycles later, so no bypass is
needed. Sample 0 writes without reading, so port A is idle in the 128
sample-0 beats of each period.

A host read of a completed sum reads the other bank, which holds the sums of
the last period. It is served in a cycle in which port A has no accumulator
read and no accumulator write to that bank is still in the pipeline. During
the stream such cycles occur only in the sample-0 beats, from the fourth
beat on, because the final writes of channels 125 to 127 of the last period
land in the first three. When no samples arrive, the read is served at
once. A read before the first period has completed returns an undefined
value.

State and history memories
~~~~~~~~~~~~~~~~~~~~~~~~~~

During the burst, the 128 cycles in which every channel's sample 31 reaches
``flux_unwrap``, port A reads word c for both lanes and port B writes it two
cycles later.

After the burst the sequencer in ``trigger_fit`` walks the channels in order,
one channel (both lanes) every 30 cycles. The walk starts when the flux word
of channel 127 has been written and takes 3,840 cycles, so it ends before the
next period's burst. For each channel it reads word c and word 128+c, reads
both lanes' ``H`` and the template word at each lane's tap (tap 0 for a lane
without a record), and writes ``H`` and word 128+c back. The walk always
ends before the next burst, because even an early ``sample_tuser`` brings
sample 31 of channel 0 no sooner than 3,968 cycles later. Only an MBIST
start ends a walk early, and the channels it did not reach skip that
period's trigger. A period cut short before the flux word of channel 127
starts no walk, so the trigger never sees its flux words. The walk is paced, so even a period in which every record
closes makes events no faster than one per 15 cycles, against one per 16
that the merge takes from each partition at full load. The queue of 16
covers the difference.

The clear walk writes zero to all 256 words of both the state and the
history memory. It runs after every release of ``core_rst_n`` and at the
end of every MBIST run, and takes 256 cycles, which is far less than the
first burst can come.

Template memory
~~~~~~~~~~~~~~~

The sequencer reads it in at most two cycles of each 30-cycle slot. A host
write or read waits for a cycle in which the sequencer does not use it,
which is never more than two cycles. A host write changes one set's
template and derivative at one tap through the byte mask.

Event FIFO and capture
~~~~~~~~~~~~~~~~~~~~~~

The single-port FIFO alternates write and read cycles, with flop buffers on
both sides. It holds 256 beats and sustains half a beat a cycle, which is
1,024 events a period, the most that 1,024 channels can close in one period.
The output flops hold a whole event.

The capture memory takes one write a period at most, of the selected
channel's flux word. A host read that meets a capture write waits one cycle
and then reads the new contents.

Control
-------

APB and the core domain
~~~~~~~~~~~~~~~~~~~~~~~

The APB registers ``ID`` and ``SCRATCH`` live in the ``pclk`` domain. Every
other register and memory is reached through one request and acknowledge
handshake with two-flop synchronizers, and ``apb_pready`` stays low until
the core side answers. The core side abandons a request that is still
waiting once its synchronized request falls. After ``presetn`` the APB side
raises no request until its synchronized acknowledge is low, so a reset of
the APB domain alone never completes a stale access.

While the core domain is held in reset, as the APB side sees through a
synchronizer of ``core_rst_n``, the APB side answers every access to a core
address at once, with ``apb_pslverr`` high and read data 0. A transfer that
was waiting when the core reset began is answered the same way.

Clock gates
~~~~~~~~~~~

Clock gates stop the trigger and fit unit, the MBIST controller and the
capture unit when idle. Each gate's enable is the unit's busy flag, or a
host request waiting for that unit's memory or registers, or MBIST running,
so the gated memories stay reachable. The gate's test enable is
``scan_en``.

MBIST
~~~~~

The controller runs March C- over every memory at once, first on port A of
every macro (the only port of a single-port macro) and then on port B of
every two-port macro, with solid backgrounds of all zeros and all ones. A
run is started by a rising edge of ``mbist_run`` or by a write of 1 to
``MBIST_CTRL.START``. A start while a run is busy is ignored. A run raises
``mbist_done`` at its end and holds it until the next start. ``mbist_fail``
and ``STATUS`` bit 2 are the OR of the 30 sticky fail flags, which
stand in ``MBIST_FAIL`` one bit a macro.

The datasheet allows no access in the cycle before and the cycle after
``BIST_EN`` changes, so each collar holds the functional and BIST ``MEN``
low around both edges.

At the start of a run the sample stream is discarded, the walk is ended,
every queued event is discarded and counted as dropped, except an event
already in the output flops, which completes, and the FIFO and capture
pointers are reset. At the end the clear walk runs, and the stream resumes
at the next ``sample_tuser``. ``STATUS`` bit 3 is set in the cycle in which
bit 1 is set and stays set until the walk ends, so every read after a
passing run returns 0xA until then. A run that starts before the clear walk of the
previous run has begun holds that walk off; the walk then runs once, at the
end of the later run, and ``STATUS`` bit 3 reads 1 throughout. A run that
starts after the clear walk has begun ends that walk. ``STATUS`` bit 3 then
reads 0 until the later run ends, and a whole walk runs after it.

Resets
------

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and
released through two-flop synchronizers on their own clock. Each must stay
low for at least 100 ns, which covers three cycles of ``pclk``, three of
``core_clk`` and the synchronizers that see it. Both clocks run during
reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - every core-domain register returns to its reset value, queued events
       and open records are lost, ``flux_tvalid`` and ``event_tvalid`` are
       low, and samples are ignored. The APB side answers core addresses
       with an error. After release the clear walk runs and the stream
       starts at the next ``sample_tuser``. The template memory keeps its
       contents, except a word that a host write was writing when the reset
       came.
   * - ``presetn``
     - ``SCRATCH`` returns to 0 and a waiting transfer is abandoned. The
       core domain runs on and keeps its registers. A write that the core
       side has already performed stays done.

Latency
-------

.. list-table:: Latency from the last sample of a period to its flux word
   :header-rows: 1

   * - Stage
     - Cycles
   * - port register at the west pins (``sample_ingress``)
     - 1
   * - partition input register (``sample_input``)
     - 1
   * - phase CORDIC
     - 10
   * - products by the ramp reference
     - 2
   * - add to the channel sums
     - 1
   * - flux CORDIC with normalisation
     - 11
   * - unwrap
     - 2
   * - partition output register and port register (``flux_egress``)
     - 2
   * - total, against the specification's 33
     - 30

The latency counts from the rising edge of ``core_clk`` that samples the
channel's sample 31 at ``sample_*`` to the edge at which its flux word is
first seen at ``flux_*``.

Test
----

In ``test_mode`` a clock mux feeds the ``pclk`` domain from ``core_clk``, so
scan shift runs on the core pin at 25 MHz. Every flop is a scan flop. Each
partition has four chains, and top chain k runs through chain k mod 4 of
partition k/4 and then a share of the top's own flops.
