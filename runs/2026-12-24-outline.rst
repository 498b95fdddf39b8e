Die outline at RTL freeze
=========================

The top's limits hold the die to at most 10,300,000 um2, the outline that
62 % of the frozen design's placed area gives, and ``make check-die`` holds
its aspect to 1.25 to 1.35 : 1. The die of commit ``dd990cf`` was
3731.04 x 2974.86 um, 11,099,322 um2 (7.8 % over), with partitions of
1815.36 x 1292.76 um and a spine of 321.30 um.

Candidates
----------

Two partitions side by side with their halos and the channel take about
3,720 um of width, so at 1.35 : 1 the die may be at most about 2,768 um
tall. The candidates were weighed against that height.

.. list-table:: Candidates (heights in um)
   :header-rows: 1

   * - Candidate
     - Figure
     - Outcome
   * - spine only, partitions as they were
     - partitions, halos and margins take 2,653.56, leaving a spine of at
       most 115
     - rejected: about 600 nets cross the spine's west half at about 3.8
       tracks a micron, which needs some 160 um beside any memory
   * - trim the halos to 15.12 um in x
     - 10 um of width
     - rejected: the grid's channel repair failed in the east strip
       (PDN-0179 at x = 3697.92 to 3710.88), and the clock trunk's
       ``sg13g2_buf_16`` (12 um) needs the west lane; the die margin in x
       went to 5.28 um instead
   * - pin order of the partitions
     - the crossing nets are the streams of the east partitions and the
       west partitions' configuration and BIST wires
     - no gain: every one of them crosses the west half whatever the order
   * - capture memory out of the passage, spine of about 220
     - partition of about 1,240 (66 %)
     - not built: the spine's first trial at 219 um overflowed by 68,000
       tracks with the memory in the passage, and moving it east puts its
       sample wires across the whole spine
   * - denser partition, spine kept at 321.30
     - partition 1186.92 (314 rows, 68.2 % starting utilization)
     - built, below

Runs
----

The partition's CORDIC band follows from the unit areas and the core
height (425 um), and its TopMetal2 bands from its height (15 bands at
84.82 um). The first top floorplan stopped in the grid (PDN-0191), because
a band pitch of 84.817 um is off the manufacturing grid; the pitch is now
rounded to 0.01 um and the first band moved to -0.28 um.

.. list-table:: Runs on the new outline
   :header-rows: 1

   * - Run
     - Stage
     - Figures
   * - partition 1186.92 um tall
     - final
     - 0 router markers, func slow +0.154 ns, mbist slow -0.369 ns (the
       router's own reading)
   * - with repair in ``mbist`` after the tree
     - final
     - func slow +0.234 ns, mbist slow +0.062 ns, hold fast +0.064 ns
   * - timing and views on the kit's via resistance and sign-off's
       capacitance scale
     - final
     - func slow +0.218 ns, mbist slow +0.055 ns, hold fast +0.070 ns
   * - top, halo 20.16 um, margin 5.28 um
     - global route
     - 4 tracks over on 3 edges, every one with free tracks, tightest area
       117 % over the capture memory
   * - same
     - detailed route
     - 0 violations, func slow +0.119 ns, hold fast +0.043 ns

The first repair in ``mbist`` sized down 949 cells on paths that the mode's
case analysis leaves untimed, and the tree's report then read -0.95 ns in
``func``. The repair now may not size down or take out buffers.

The die is 3721.44 x 2763.18 um, 10,283,009 um2, at 1.347 : 1, with a
channel of 39.84 um (``make check-die``).

The flat skew misses its limit. It is set by the top's register tree: the
far west branch to ``u_sample_ingress`` reaches 4.599 ns, 0.36 ns after the
mean of the top's flops, while the partitions' memories are clocked from
3.810 ns. The views and the extraction had used the platform's via
resistance, a tenth of the kit's, which read this branch too fast. With the
kit's value in every step of the top, so that the tree's balance and repair
see it too, the skew came to 0.778 ns (insertion 4.585 ns, flat setup
+0.070 ns, hold +0.042 ns), still over 0.7 ns. It stays open.

.. list-table:: Flat clock figures, slow corner
   :header-rows: 1

   * - Run
     - Insertion (ns)
     - Skew (ns)
   * - ``dd990cf``, platform via values
     - 4.231
     - 0.588
   * - new outline, kit via values in extraction and views
     - 4.599
     - 0.789
   * - same, kit via values in every step of the top
     - 4.585
     - 0.778

Sign-off of the partition
-------------------------

The partition's whole sign-off run on this layout (commit ``1b431f1``,
``-j 6``, recorded into ``runs/signoff.csv``) ends::

    SIGNOFF FAIL flux_partition (not signed off): 27 passed; failed: electrical

with one net over its capacitance limit in every mode::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap10268/X 314.8 fF (at most 300)

The net is driven by an ``sg13g2_buf_1`` that the flow's repair placed for
this limit, and it met the limit with its 20 % margin on the flow's own
estimate, but not at sign-off's 1.12 times the extracted capacitance. It
is listed in ``signoff/pending``; an ECO on the routed partition that
splits the net or upsizes the buffer is to clear it.

.. list-table:: Partition sign-off figures
   :header-rows: 1

   * - Figure
     - ``dd990cf`` (larger die)
     - This layout
   * - setup slack, worst mode and corner
     - +0.420 ns
     - +0.225 ns
   * - hold slack
     - +0.057 ns
     - +0.058 ns
   * - power (peak-workload span on this layout)
     - 113.72 mW
     - 118.45 mW
   * - static drop
     - 0.11 %
     - 0.31 %
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30 (86.7 %), 16 of 20 (80 %)
   * - die
     - 2,346,820 um2
     - 2,154,690 um2

Drop and antenna on the new die
-------------------------------

``make check-flat-ir`` on this layout, with the partition's recorded run,
read the top's own drop in sign-off's analysis and added the partitions'
TopMetal1 leg::

    pass drop/VDD: 0.81792 % (at most 1.1), 9.81 mV at u_partition_1 (2788.52, 627.48)
    pass drop/VSS: 0.82433 % (at most 1.1), 9.89 mV at clkbuf_7_1_0_clock_east_registers_net (2135.28, 1387.65)
    ok    VDD at 1.25 times the workload's power: 1.80 % of 1.20 V, at most 2.0 %
    ok    VSS at 1.25 times the workload's power: 1.54 % of 1.20 V, at most 2.0 %

Fifteen straps a row carry the current of the shorter partitions as
seventeen did on the larger die (top 0.935 % on VDD there). ``make
antenna-strict-top`` on the merged GDS (21 minutes) found 0 markers.
