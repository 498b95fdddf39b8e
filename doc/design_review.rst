Design review
=============

The plan was reviewed against the requirements before any design work, by
reading concrete cases through it and recomputing its budgets. A second
reading added cases 12 to 15. The plan of the release 1.1 ECO was read the
same way and added cases 21 to 24. Each row gives the failing case, its
severity, the fix now in the specification, and the bench run
(``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After power-up or a core reset alone, the first burst reads state
       words that nothing wrote. Unwrap is recursive, so every flux word
       stays unknown, and the record-open flag, the queue write and
       ``event_tvalid`` follow. A reset in mid-record would resume the
       record.
     - high
     - A clear walk zeroes the state and history memories after every core
       reset and every MBIST run. Zero means no record. The trigger waits
       for four samples.
     - ``core_reset``, ``reset_length``; the four-state reset run;
       gate-level runs from random starts
   * - 2
     - With capture finished and its clock gate closed, a host read of the
       capture memory waits for ever. Templates loaded before the stream
       starts are never written. MBIST behind closed gates compares stale
       data.
     - high
     - Each gate's enable is the unit's busy flag, a host request waiting
       for it, or MBIST running.
     - ``host_access``, ``capture``, ``mbist``
   * - 3
     - When every record closes in one period, each partition makes 256
       events in a 512-cycle walk while the FIFO takes one event in 16
       cycles from each, so a short queue drops most of them.
     - high
     - The walk is paced at one channel every 30 cycles (3,840 cycles a
       period) and the partition queue holds 16 events.
     - ``workload``: no event dropped with ``event_tready`` high
   * - 4
     - Events that close in one period but merge on either side of a
       ``ramp_start`` edge get timestamps a period apart, and the cycle
       field measures queue position.
     - medium
     - Each event carries the 4-bit tag of its period, and the top extends
       it from the count latched at that partition's ``sample_tuser``.
     - ``review``
   * - 5
     - Template set 1, tap 255 of partition 3 lies beyond a 12-bit address.
     - medium
     - ``apb_paddr`` has 16 bits, with the map in the interface document.
     - ``review``
   * - 6
     - A host read of the completed sums of channels 125 to 127 in the first
       sample-0 slots meets the last period's final writes.
     - medium
     - Sum reads wait until no accumulator write to that bank is in flight.
     - ``host_access``
   * - 7
     - MBIST started or ended with the stream running changes ``BIST_EN``
       next to a functional access, and March data left in the history
       memory fires the trigger on every channel.
     - medium
     - Collars hold both ``MEN`` pins low around each ``BIST_EN`` edge, the
       stream is discarded during MBIST, and the clear walk follows it.
     - ``mbist``, with the wrappers' assertion on every macro
   * - 8
     - A host read waits for a slot, ``presetn`` is pulsed alone, and the
       first access after it is a write: the old acknowledge completes it
       and the write is lost.
     - medium
     - The core side abandons a waiting request when its request falls, and
       the APB side raises no request until the acknowledge is low.
     - ``apb_reset``
   * - 9
     - The planned cell area lies below the area of the scan flops alone,
       so the planned outline would start at 70 to 74% utilization.
     - high
     - The outline is fixed from trial synthesis with scan flops mapped, and
       the partition grows in width.
     - trial synthesis and the floorplan check
   * - 10
     - The current from the TopMetal2 taps reaches the spine along the
       partitions' TopMetal1 straps, which neither level's drop analysis
       counts, and the power estimate left out the sum memories and the
       flop clock pins.
     - medium
     - The straps are sized for the whole die, the 2% budget is split
       between the levels, and a flat drop script adds the strap leg.
     - both levels' drop results and the flat drop script
   * - 11
     - The only vertical path between the partition's bands is the gap
       between the middle macros, which a 60 um gap cannot carry with the
       collars' wiring.
     - medium
     - Collars stand beside their macros and the gap is about 100 um wide,
       with repeaters only.
     - partition global-route overflow and congestion map
   * - 12
     - The partition counted its own ``sample_tuser`` while the top counted
       ``ramp_start``. A core reset between the two strobes leaves them one
       apart for good, and an event's timestamp lands 15 periods early.
     - high
     - The partition keeps no period count. Its tag is the low four bits of
       the top's count, sent with ``sample_tuser``.
     - ``review``
   * - 13
     - MBIST overwrites the event FIFO while its pointers still show queued
       events, which then leave as valid data, and a walk in progress reads
       test data as records.
     - high
     - An MBIST start ends the walk, drops and counts queued events but the
       one in the output flops, and resets the FIFO and capture pointers.
     - ``mbist``
   * - 14
     - With no stream running, a host read of a sum waits for a sample-0
       slot that never comes, and the APB bus hangs.
     - high
     - A sum read is served in any cycle with port A free and no write to
       that bank in flight.
     - ``host_access``
   * - 15
     - After a record closes, the history holds no samples, so the slope
       trigger would compare against leftover sum bits.
     - medium
     - A close clears the history and restarts the four-sample hold-off,
       and the closing sample does not count.
     - ``workload``, ``review``

Floorplan at the outline of RTL freeze
--------------------------------------

The top floorplan that fits the die to 10,300,000 um2 (denser partitions,
spine kept) was read against the requirements after its first routed
build, by working the area, the tracks across the spine, the clock path
from the southwest corner and the supply through it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The drop, flat timing and DRC figures in the documents came from the
       larger die, whose grid had 17 TopMetal2 straps a row against 15 now.
     - medium
     - The drop, flat timing and the sign-off run are taken again on the
       new die; the README gives their commit.
     - top sign-off run, ``make check-flat-ir``, ``make check-flat-timing``
   * - 17
     - The top's registers behind clock gates arrive 0.24 ns after the
       partitions' mean, and the far west register branch sets the latest
       arrival, so the flat skew reads over its limit.
     - medium
     - Open: the steps that build the top's tree now see the kit's via
       resistance; the skew still reads 0.778 ns against 0.7 ns.
     - ``make check-flat-timing``
   * - 18
     - The buffer planned midway between the west partitions' clock pins
       falls inside the capture memory and is legalized 16 um west, so the
       west pins arrive 17 ps after the east ones.
     - low
     - None needed: the difference is within the partitions' own spread.
     - ``build/flux_readout/route/clock.txt``
   * - 19
     - A die margin of 5.04 um in x is half a site, so the core snapped
       inward and the channel came out 39.36 um against the 39.84 um set.
     - low
     - The margin is 5.28 um; the channel is 39.84 um.
     - ``make check-die``
   * - 20
     - The documents gave the memories' pin edges, the partition's antenna
       figures and several strap positions wrongly.
     - low
     - The floorplan and physical design documents are corrected.
     - ``make check-floorplan-top``

Release 1.1 trigger polarity ECO
--------------------------------

The ECO plan was read on the routed partition of release 1.0. The plan's
connections were made in a copy of the final database and timed with the
release's extracted wires, with the new wire taken as its Manhattan length
at 0.2 fF/um. The same connections were made in a copy of the final netlist
and checked for equivalence against the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The lane 0 trigger decision at the slow corner, where the slope
       compare settles last (``slot`` through ``_78057_``, ``_78058_`` and
       ``_78059_`` to ``lane_fire[0]``), has 0.584 ns of slack in release
       1.0. With the exclusive OR in the nearest spare cluster, 65 um from
       the compare and 74 um from its load, the ``a21oi_1`` compare slows
       from 0.102 to 0.266 ns and the exclusive OR adds 0.433 ns, so the
       path ends at -0.018 ns before the router adds any detour (-0.174 ns
       with the capacitance scaled by 1.12). A ``mux2_2`` with the compare
       on its select, from the next cluster, gives -0.129 ns.
     - high
     - Done. Every form that takes the decision to a spare and back
       missed setup, by 3 to 155 ps after routing (ECO document, Timing).
       The flip now sits beside the decision's loads, in an exclusive OR of
       the partition's own logic with over 0.8 ns of slack, whose function
       moves to the spare exclusive OR. The decision path then has +0.172
       ns at the slow corner.
     - partition sign-off slack, ``func`` at the slow corner;
       ``+test=polarity`` on the final netlist
   * - 22
     - A capture pattern of release 1.0 that takes a trigger decision or a
       read of ``TRIGGER``. The polarity register is out of the chains but
       clocked in shift with SCE low, so it loads ``wdata_q[17]`` whenever
       the shifted state raises the write enable. In capture it then holds
       a value that the pattern does not know, and at 1 it inverts
       ``lane_fire`` and sets read data bit 17. A tool that takes the
       register as unknown also loses the 135 cells of the slope compare
       whose only path to a register runs through the exclusive OR. The
       plan lists neither.
     - medium
     - Done. The sentence that release 1.0 patterns still apply is
       removed. The spare register is stitched into the chain ahead of
       ``trigger_enable`` (SCE on that flop's scan enable, SCD from its scan
       input, Q to its SCD), which is metal only and makes that chain one
       flop longer. The ECO writes the new chain listing. Capture patterns
       are generated again for release 1.1.
     - ``make check-scan-shift``; sign-off slack in ``scan_shift`` at the
       fast corner
   * - 23
     - The threshold boundaries. At ``THRESHOLD`` = 0x8000, polarity 0
       fires at every sample after the hold-off and polarity 1 never fires.
       At 0x7FFF, polarity 0 fires only at a slope of 0x7FFF and polarity 1
       at every other slope. A slope equal to ``THRESHOLD`` fires only at
       polarity 0, and ``THRESHOLD`` - 1 only at polarity 1. U = 0x7FFF
       after h1 = 0x8000 gives a slope of -1, which fires at polarity 1
       with ``THRESHOLD`` = 0. The exclusive OR on the inverted compare
       gives NOR(``_39108_``, not-above XOR P) = enable and (above XOR P).
     - low
     - None needed. The netlist with the plan's five cells connected is
       proved equivalent to the patched RTL in functional mode. The checker
       matches registers by behaviour, so the spare register's name does
       not matter. A copy with the hold mux's select on the inverted write
       enable fails at ``cfg_rdata[17]``, so the check does see such faults.
       The read select leaves out the request, but read data bit 17 loads
       in the idle state only on an accepted access, so the new term reaches
       it only on a read of ``TRIGGER``.
     - ``+test=polarity``; ``make equiv-partition`` on the ECO database
   * - 24
     - A write of ``POLARITY`` to the spare register, 161 um from
       ``wdata_q[17]``, with the core clock arriving at two different
       leaves. The polarity net runs about 700 um to the read mask.
     - low
     - None needed. The register sits on an ungated core clock leaf of the
       same branch as ``wdata_q[17]`` and resets with ``trigger_enable``.
       Hold into it is +0.349 ns at the fast corner and recovery +3.59 ns
       at the slow corner. The polarity net carries 0.171 pF against the
       flop's 0.3 pF limit, with 0.98 ns of slew, and read data bit 17
       keeps +1.26 ns of setup slack. The register changes at the same edge
       as the acknowledge, so every decision after the APB transfer uses
       the new value, as the interface document says.
     - partition sign-off slack and electrical checks; ``+test=polarity``
