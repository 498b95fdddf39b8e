Interface of flux_readout
=========================

This document specifies what you see at the ports and registers of
``flux_readout`` and of its partition ``flux_partition``. Number formats and
schedules are in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - SW corner
     - core clock, 150 MHz (25 MHz in scan shift)
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core-domain reset, active low, asynchronous
   * - ``sample_tdata``
     - in
     - 256
     - west
     - partition p owns bits 64p+63 to 64p, lane 0 in the low 32 bits
   * - ``sample_tuser``
     - in
     - 4
     - west
     - one bit a partition, marks position 0 of a period
   * - ``sample_tvalid``
     - in
     - 4
     - west
     - one bit a partition; the stream has no ready
   * - ``flux_tdata``
     - out
     - 128
     - west
     - partition p owns bits 32p+31 to 32p, lane 0 in the low 16 bits
   * - ``flux_tuser``
     - out
     - 28
     - west
     - partition p owns bits 7p+6 to 7p, the channel
   * - ``flux_tvalid``
     - out
     - 4
     - west
     - one bit a partition, one beat a channel each period
   * - ``event_tdata``
     - out
     - 64
     - east
     - event beat
   * - ``event_tvalid``, ``event_tlast``
     - out
     - 1
     - east
     - ``event_tlast`` marks the second beat of an event
   * - ``event_tready``
     - in
     - 1
     - east
     - the sink takes a beat when valid and ready are high
   * - ``pclk``, ``presetn``
     - in
     - 1
     - north
     - APB clock, 50 MHz, asynchronous to ``core_clk``; APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - north
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - north
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - north
     - APB completion and error
   * - ``ramp_start``
     - in
     - 1
     - north
     - core-domain strobe from the flux-ramp controller, one per period
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - north
     - test clocking, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - north
     - scan chains
   * - ``mbist_run``
     - in
     - 1
     - north
     - asynchronous; a rising edge starts MBIST
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1
     - north
     - MBIST end and result, in the core domain

Every input and output is registered at its pin. ``sample_*`` is sampled at
each rising edge of ``core_clk``, and a beat with ``sample_tvalid`` low is
ignored, whatever ``sample_tuser`` holds. ``ramp_start`` counts once for
each rising edge, and once if it is already high when the core reset ends.
``mbist_run`` passes through a synchronizer, and a level that is high
through the reset is not an edge. Hold ``mbist_run`` high and then low for
at least 20 ns (three ``core_clk`` cycles) each. ``test_mode`` is static.

Streams
-------

Flux words
~~~~~~~~~~

For each channel of each period that reaches sample 31, the partition sends
one beat with ``flux_tvalid`` high for one cycle, ``flux_tuser`` the channel
and ``flux_tdata`` the unwrapped flux word of lane 0 (low 16 bits) and lane
1. At ``LANES`` = 1 the lane 1 half is 0. The 128 beats of a period come in
channel order during the burst.

Events
~~~~~~

.. list-table:: Event beats
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 47:0
     - timestamp, the extended ramp period count of the close
   * - 0
     - 54:48
     - channel
   * - 0
     - 55
     - lane
   * - 0
     - 57:56
     - partition
   * - 0
     - 63:58
     - 0
   * - 1
     - 31:0
     - energy ET, sign-extended from 28 bits
   * - 1
     - 47:32
     - arrival-time fraction F
   * - 1
     - 63:48
     - 0

``event_tlast`` is high on beat 1 only. Beats follow AXI4-Stream rules: once
``event_tvalid`` is high, it and the data hold until the beat is taken.

APB map
-------

Accesses are 32-bit. An access to an address that no row below names
completes with ``apb_pslverr`` high and read data 0, and so does any access
to a core-domain address while the core domain is in reset. A write to a
read-only register is ignored. Memory windows are read and written in
32-bit words, and the capture window is read-only.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
   * - 0x0000
     - ``ID``
     - pclk
     - RO, 0x464C5801
   * - 0x0004
     - ``SCRATCH``
     - pclk
     - RW, reset 0
   * - 0x0010
     - ``STATUS``
     - core
     - RO
   * - 0x0014
     - ``MBIST_CTRL``
     - core
     - WO
   * - 0x0018
     - ``MBIST_FAIL``
     - core
     - RO
   * - 0x0020
     - ``EVENT_DROP``
     - core
     - RO, a write clears
   * - 0x0024, 0x0028
     - ``PERIOD_LO``, ``PERIOD_HI``
     - core
     - RO
   * - 0x0030
     - ``CAPTURE_SELECT``
     - core
     - RW
   * - 0x0034
     - ``CAPTURE_CTRL``
     - core
     - WO
   * - 0x0038
     - ``CAPTURE_POST``
     - core
     - RW
   * - 0x003C
     - ``CAPTURE_STATUS``
     - core
     - RO
   * - 0x1000 to 0x17FF
     - capture memory
     - core
     - RO
   * - 0x8000 + 0x2000 p
     - partition p registers
     - core
     - see below
   * - 0x8800 + 0x2000 p to 0x8FFF + 0x2000 p
     - partition p sums
     - core
     - RO
   * - 0x9000 + 0x2000 p to 0x97FF + 0x2000 p
     - partition p templates
     - core
     - RW

.. list-table:: Top registers
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
   * - ``STATUS``
     - 0
     - MBIST running
     - 0
   * - ``STATUS``
     - 1
     - MBIST done
     - 0
   * - ``STATUS``
     - 2
     - MBIST fail
     - 0
   * - ``STATUS``
     - 3
     - clear walk owed or running in any partition: 1 from the release of
       ``core_rst_n`` or the end of an MBIST run until that walk ends,
       including while an owed walk waits for a further MBIST run to end
     - 1 while it runs
   * - ``MBIST_CTRL``
     - 0
     - START, a write of 1 starts a run
     - 0
   * - ``MBIST_FAIL``
     - 29:0
     - sticky fail flag of each macro, cleared at the start of a run
     - 0
   * - ``EVENT_DROP``
     - 15:0
     - whole events dropped at a full FIFO or flushed from it at an MBIST
       start, saturating
     - 0
   * - ``PERIOD_LO``, ``PERIOD_HI``
     - 31:0, 15:0
     - ramp period count, the number of ``ramp_start`` edges since reset
     - 0
   * - ``CAPTURE_SELECT``
     - 6:0, 7, 9:8
     - channel, lane, partition of the captured channel
     - 0
   * - ``CAPTURE_CTRL``
     - 0
     - ARM, a write of 1 clears the pointer and arms
     - 0
   * - ``CAPTURE_CTRL``
     - 1
     - TRIGGER, a write of 1 triggers an armed capture
     - 0
   * - ``CAPTURE_POST``
     - 9:0
     - samples written after the trigger
     - 512
   * - ``CAPTURE_STATUS``
     - 0, 1, 2
     - armed, triggered, done (done clears armed)
     - 0
   * - ``CAPTURE_STATUS``
     - 25:16
     - write pointer, the index of the next sample
     - 0

Macro bits of ``MBIST_FAIL``: partition p owns bits 7p to 7p+6, in the order
I sums lane 0, Q sums lane 0, I sums lane 1, Q sums lane 1, state, history,
templates. Bit 28 is the event FIFO and bit 29 the capture memory.

Capture
~~~~~~~

An armed capture writes every flux word of the selected channel into the
capture memory, sample n at index n mod 1024. It is triggered by the first
event of the selected channel that the merge takes, or by
``CAPTURE_CTRL.TRIGGER``. It then writes ``CAPTURE_POST`` more samples,
stops and sets done. The oldest sample is then at the write pointer. Under
load the merge can take the event after the channel's next flux word, so the
window can hold one more sample before the trigger. Sample n is read at
0x1000 + 2n, two samples a word, sample 2w in the low half.
Reads of words not yet written return an undefined value. A write of ARM
and TRIGGER together arms and then triggers, a TRIGGER while not armed is
ignored, and an event that the merge takes counts as a trigger even when
the FIFO then drops it. An MBIST start clears armed, triggered, done and
the pointer.

.. list-table:: Partition registers, offsets from 0x8000 + 0x2000 p
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Field
     - Reset
   * - 0x00
     - ``RAMP``
     - 4:0
     - QUANTA, flux quanta per ramp period
     - 1
   * - 0x04
     - ``TRIGGER``
     - 15:0
     - THRESHOLD, signed
     - 0x7FFF
   * - 0x04
     - ``TRIGGER``
     - 16
     - ENABLE
     - 0
   * - 0x04
     - ``TRIGGER``
     - 17
     - POLARITY, 1 fires below THRESHOLD (from release 1.1)
     - 0
   * - 0x08
     - ``RECORD``
     - 7:0
     - TAPS, the record length less one
     - 15
   * - 0x08
     - ``RECORD``
     - 8
     - SET, the template set in use
     - 0
   * - 0x0C
     - ``PSTATUS``
     - 15:0
     - DROPPED, events lost at a full queue or flushed at an MBIST start,
       saturating; a write clears
     - 0

Change ``RAMP`` and ``RECORD`` only while no record is open, to keep a
record's sums consistent. ``TRIGGER.POLARITY`` (from release 1.1) can be
changed at any time, also while records are open and during the clear walk
after a reset or an MBIST run. The polarity enters only the decision to open a
record, so an open record is fitted and closed as before. Every trigger
decision made after the write's APB transfer has completed uses the new value,
and a decision made during the transfer can use either. In release 1.0, bit 17
reads as 0 and a write to it is ignored. A read of ``PERIOD_LO`` also latches
the high part, which the next read of ``PERIOD_HI`` returns, so read the low
word first.

A write to the sums window is ignored, and a read of lane 1 at
``LANES`` = 1 returns 0, both without an error. During MBIST a sum read is
answered at once with an undefined value, and a template access waits
until the run ends. A run overwrites every memory, so write the templates
again after it.

Partition sums: the word at offset 0x800 + 4 (256 l + 2 c + s) is the
completed sum of lane l and channel c, I for s = 0 and Q for s = 1, of the
last completed period.

Partition templates: the word at offset 0x1000 + 4 (256 s + j) holds tap j
of set s, the template A(j) in bits 15 to 0 and its derivative D(j) in bits
31 to 16.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host and walk on the template memory
     - the walk goes first; the host access waits at most two cycles and
       then sees or makes the memory's contents at that cycle
   * - host read of a sum and the accumulator
     - the accumulator goes first; the read waits for a free port A cycle,
       and sees the last completed period's sum
   * - host read of the capture memory and a capture write
     - the write goes first; the read waits a cycle and sees it
   * - events of several partitions at the merge
     - round robin, one event every four cycles at most; within one
       partition, close order
   * - an event and a full partition queue
     - the event is dropped and ``PSTATUS.DROPPED`` counts it
   * - an event and a full FIFO
     - the whole event is dropped and ``EVENT_DROP`` counts it
   * - two host requests
     - APB serves one at a time, in order
   * - MBIST start and queued events
     - the event in the output flops completes. Every other event queued
       or in flight is dropped and counted once, in ``PSTATUS.DROPPED`` of
       its partition if that queue flushed it, and in ``EVENT_DROP``
       otherwise, since the merge finds no room in the FIFO during the run
   * - ``mbist_run`` and ``MBIST_CTRL.START`` together
     - one run

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, and reset already synchronized by the top
   * - ``sample_tdata``, ``sample_tuser``, ``sample_tvalid``
     - in
     - 64, 1, 1
     - the partition's sample stream
   * - ``sample_tag``
     - in
     - 4
     - low bits of the top's ramp period count, with ``sample_tuser``
   * - ``flux_tdata``, ``flux_tuser``, ``flux_tvalid``
     - out
     - 32, 7, 1
     - flux words
   * - ``event_tdata``, ``event_tvalid``
     - out
     - 64, 1
     - one event a beat: ET in 27:0, F in 43:28, tag in 47:44, channel in
       54:48, lane in 55, 0 above
   * - ``event_tready``
     - in
     - 1
     - a one-cycle take. The partition still shows the taken event in the
       next cycle, so ``event_tready`` must be low in the cycle after a take.
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 11, 32
     - request, held until ``cfg_ack`` and then low for at least one cycle
       before the next request. A request that falls before ``cfg_ack`` is
       abandoned. ``cfg_addr`` is a word address within the partition's
       8 KiB.
   * - ``cfg_ack``, ``cfg_rdata``, ``cfg_error``
     - out
     - 1, 32, 1
     - one-cycle answer
   * - ``cfg_clear_busy``
     - out
     - 1
     - the clear walk is running
   * - ``bist_*``
     - in, out
     -
     - MBIST broadcast and the fail flags (``bist_fail``, 7 bits)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, stitched in the layout
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test clocking

The partition's events are single beats, so it has no ``event_tlast``.
