Peak power: the span in which every record is open
==================================================

The design draws the most when every lane streams and every channel has a
record open, because the walk then updates the fit sums of every channel
in its slot. Neither level's sign-off configuration had a ``[power]``
window, so sign-off averaged power over the whole ``workload`` run of the
bench (232,847 ns). Records are open in only part of that run, from their
trigger in period 4 to their close in period 6, so the power of the static
drop was lower than the peak.

Method
------

The bench's ``workload`` run now prints the span in which every record of
every partition is open::

    [199656.7 ns] workload: every record is open from 170846.2 to 199556.7 ns
    FIGURE records_open_from_ns 170846.2
    FIGURE records_open_to_ns 199556.7

and the ``[power]`` section of both configurations names these figures as
``from_ns`` and ``to_ns``. The bench works through the pins alone, so it
takes the span from its model and the walk's schedule in the specification.
The span starts at the model's walk that opens the last record, plus the
longest flux latency (30 cycles) and the 3,840 cycles of the design's walk,
which starts once the flux word of channel 127 is written. It ends at the
model's first walk that closes a record, the edge at which the design
samples sample 31 of channel 127 of the closing period, so the design's own
walk comes later still. The span is 28,710 ns (4,307 cycles), 12% of the
run.

The span was checked once against the design itself, in a scratch copy of
the bench with a probe on the trigger-state writes of each partition's
walk (not committed, since the bench does not reach inside the design).
On the RTL every record was open from 170,739.6 ns (the last partition) and
the first closed at 199,850.0 ns, so the printed span lies inside by 16
cycles at its start and 44 cycles at its end. The final netlist gives the
same figures, which sign-off read from its own run.

The top counts each partition with the power of the partition's run on the
same GDS, and it prefers a whole run to a partial one. For the runs below,
the whole runs of commit dd990cf were moved out of the build folder's
``signoff/``, and the partition's run took ``lvs`` with ``power,ir`` so
that its report names the GDS. In ``make signoff`` the partition's whole
run comes first and serves as it is. ``make check-flat-ir`` now redoes the
top's analysis when the top's configuration changes.

Power
-----

Before is the whole sign-off run of each level at commit dd990cf. After is
``signoff run signoff/flux_partition.toml --only power,ir,lvs`` and
``signoff run signoff/flux_readout.toml --only power,ir``, each with its own
``--out``, on the same layouts.

.. list-table:: Sign-off power figures (mW)
   :header-rows: 1

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - ``power_mw``
     - 113.72
     - 118.38
     - 479.48
     - 497.35
   * - ``internal_power_mw``
     - 91.90
     - 95.83
     - 16.41
     - 15.76
   * - ``switching_power_mw``
     - 21.80
     - 22.54
     - 8.18
     - 8.06
   * - ``leakage_power_mw``
     - 0.014
     - 0.014
     - 0.004
     - 0.004
   * - ``clock_power_mw``
     - 13.15
     - 13.33
     - 5.69
     - 5.69
   * - ``sequential_power_mw``
     - 47.45
     - 49.25
     - 14.19
     - 14.43
   * - ``combinational_power_mw``
     - 16.24
     - 16.93
     - 3.73
     - 3.62
   * - ``macro_power_mw``
     - 36.88
     - 38.87
     - 455.86
     - 473.61
   * - ``workload_ns``
     - 232,847
     - 28,710
     - 232,847
     - 28,710

The partition's power rises by 4.1%, most of it in the memories and the
registers. The top's parts other than ``macro_power_mw`` are the
spine's, and its macros are the four partitions at their own run's power
and the two spine memories. The spine falls from 24.60 to 23.83 mW, and its
memories from 0.99 to 0.09 mW, because the 1,024 events pass the merge and
the event FIFO after the records close, outside the span.

Static drop
-----------

Partition::

    pass drop/VDD: 0.11575 % (at most 0.5), 1.39 mV at _61864_ (1614.1, 755.643)
    pass drop/VSS: 0.066167 % (at most 0.5), 0.794 mV at clkbuf_1_0__f_core_clk (857.017, 819.831)

Top::

    pass drop/VDD: 0.93525 % (at most 1.1), 11.2 mV at u_partition_1 (2793.32, 680.4)
    pass drop/VSS: 0.8025 % (at most 1.1), 9.63 mV at clkbuf_6_0_0_clock_east_registers_net (2042.16, 1470.03)

``make check-flat-ir CHECK_PARTITION_RUN=build/signoff/partition_peak``::

    flat ir: 4 partitions of 118.38 mW, spine 23.83 mW, 1.20 V, TopMetal1 0.021 ohm a square
      net   scale      top  partition      leg    total    limit  (mV)
      VDD    1.00    11.20       1.39     4.12    16.71    19.20
      VDD    1.25    14.00       1.74     5.14    20.88    24.00
      VSS    1.00     9.63       0.79     3.94    14.36    19.20
      VSS    1.25    12.04       0.99     4.92    17.95    24.00
    flat ir: 0 misses

.. list-table:: Static drop, before and after (% of 1.20 V)
   :header-rows: 1

   * - Drop
     - Limit
     - Before
     - After
     - Met
   * - partition, VDD and VSS
     - 0.5
     - 0.111, 0.066
     - 0.116, 0.066
     - yes
   * - top, VDD and VSS
     - 1.1
     - 0.899, 0.779
     - 0.935, 0.803
     - yes
   * - flat at the workload, VDD and VSS
     - 1.6
     - 1.34, 1.16
     - 1.39, 1.20
     - yes
   * - flat at 1.25 times, VDD and VSS
     - 2.0
     - 1.68, 1.45
     - 1.74, 1.50
     - yes

Every limit holds. The worst points do not move. The partition's VSS drop
stays at 0.794 mV, at a clock buffer whose current the span does not
change, while its average VSS drop rises from 0.175 to 0.182 mV. The
smallest margin is the flat VDD drop at 1.25 times, 3.12 mV under its
limit.

Not checked here
----------------

No whole sign-off run was made with the window. The next one will find
``power_mw`` 4.1% (partition) and 3.7% (top) away from the sign-off record
and the two new bench figures missing from it, so it must run with
``--record``. The bench and design checks passed on both levels with the
new bench, and gatesim on the top; coverage and mutants were not run
again. The top's floorplan is to shrink, and these drop figures must be
taken again on the new layout.
