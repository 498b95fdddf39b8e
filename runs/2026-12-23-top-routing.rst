Top global and detailed routing, fill and GDS
=============================================

The top was routed (``make route-top``) and streamed (``make gds-top``) on
the partition's published views and GDS of 1815.36 x 1292.76 um. Each idea
was judged at global route, which with the tree takes under a minute, and
detailed routing ran only once global routing had all but no overflow.

Congestion
----------

With the spine of 219.24 um the first global routes overflowed by 68,213
tracks, and the router named the cause::

    [WARNING GRT-1285] 874 nets must cross the edge of the area from (0.0, 1317.6) to (1209.6, 1548.0) um,
    but at these settings the router counts 609 tracks across it

About 750 nets cross the west half of the spine from west to east, and the
capture memory took the height of 120 um of it. A spine of 321.30 um moved
the overflow into the north channel, where each TopMetal1 strap's via stacks
blocked Metal2 and Metal4. The channels lost their rows and straps, the
strap trimming reaches 30 um into the spine under each mouth, the channel
grew to 39.84 um, and the capture memory moved to the middle of the
spine's height, 161 um from the channel.

.. list-table:: Global route, tracks over the capacity
   :header-rows: 1

   * - Change
     - Overflow
   * - spine 219.24 um, memories at its top
     - 68,213 (first routes), failed
   * - spine 321.30 um
     - 6,507, failed in the north channel
   * - capture memory in the spine's middle, channel without rows or straps
     - 25
   * - channel 39.84 um, mouth free of straps, less reserve on Metal2 to Metal4
     - 4 (1 after repair), each edge with free tracks

Timing
------

Sign-off times one corner and one mode a session. There the port budgets
count from another register near the mean arrival than in the flow's
session of several scenes, so port paths that the flow closed missed by up
to 0.18 ns in hold and 0.25 ns in setup. The layout's own SDC files now
narrow every port window by those margins, and scan shift is a mode of the
flow with scenes at both corners, so that repair sees its hold paths.

Once extracted, the spine's long parallel wires came out 1.2 times the
estimate's capacitance at the median and 1.8 times at the 90th percentile,
and weak gates on them missed setup::

    2    0.299    0.813    2.580    5.425 v u_partition_0/cfg_ack (flux_partition)
    1    0.143    1.870    1.509    9.634 ^ _07712_/Y (sg13g2_a22oi_1)
                                    -0.728   slack (VIOLATED)

Repair at global route now prices wires at 1.5 times the kit's capacitance,
``scan_en`` is timed for hold only, and one more round of repair runs on
the extracted wires after detailed routing, with a setup margin of 0.25 ns,
followed by an incremental route of the changed nets.

Sign-off then still found a setup miss and two loads over the limit::

    fail setup/func/slow_1p08V_125C: -0.10135 ns (at least 0), u_capture_unit.select[9]$_DFFE_PP0P_/Q to u_capture_unit.sample_valid$_DFF_PP0_/D
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst hold6832/X 361.7 fF (at most 300), hold6831/X 307.9 fF (at most 300)

Sign-off reads the extracted capacitance 1.12 times at the slow corner and
0.88 times at the fast one. The flow's stage reports and the last repair
now read it the same way, and that repair also mends loads, with a margin
of 15 %.

.. list-table:: Worst slack on extracted wires (ns), one corner a session
   :header-rows: 1

   * - Run
     - func setup, slow
     - func hold, fast
     - shift hold, fast
   * - first detailed route
     - +0.694
     - -0.206 (no wire parasitics read)
     - -0.206
   * - parasitics read, ``pclk`` tree of the builder
     - +0.270
     - -0.106
     - -0.046
   * - published views, kit capacitance
     - -0.728
     - +0.029
     - +0.005
   * - 1.5 times capacitance, ``scan_en`` for hold only
     - 0.000
     - +0.057
     - +0.058
   * - repair on the extracted wires
     - +0.196
     - +0.055
     - +0.055
   * - same, corners' capacitance as at sign-off, loads repaired
     - +0.240
     - +0.035
     - +0.035

Detailed routing ends with no violation and no antenna fault, in about a
minute on eight threads, and the router's checker finds none on the final
database. Sign-off's slack and electrical groups then pass::

    PASS  electrical   28 of 28 items passed, 23 s
    PASS  slack        72 of 72 items passed, 23 s
    figures: period_ns=6.666 setup_slack_ns=0.38713 hold_slack_ns=0.069512

Fill and density
----------------

The first filled GDS missed the kit's density rules::

    Activ      Density % = 34.33%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 34.68%  [Min = 35.00%,  Max = 60.00%]
    Violated rules are : {'M3Fil.h', 'M2Fil.h', 'M2.j', 'M4Fil.h', 'TM2.d', 'AFil.g'}

Fill cells covered the spine's empty rows, and active fill may not stand
over a cell. The long runs of fill cells are now cleared (178,512 um of
rows), the metal tiles are smaller and closer to the wires, and the cells
that keep active fill away are the standard cells alone, not the GDS's via
cells. Cleared where each run happened to end, two rows that share their
n-well left notches of 0.48 um::

    'NW.b' edge-pair: (375.6,1632.178;375.6,1633.35)|(375.12,1633.742;375.12,1632.57)

so the cleared stretches now start and end on a grid of 4.8 um.

.. list-table:: Density of the merged and filled GDS (%)
   :header-rows: 1

   * - Layer
     - First fill
     - Now
     - Rule
   * - Activ
     - 34.33
     - 35.84
     - 35 to 55
   * - Metal2
     - 34.68
     - 36.44
     - 35 to 60
   * - Metal3
     - 37.07
     - 38.02
     - 35 to 60
   * - TopMetal2
     - 74.86
     - 74.86
     - 25 to 70

TopMetal2 still fails. The top's straps cover 58.5 % of the die, and the
partition's GDS brings TopMetal2 fill over 40.5 % of it, of which 76,272 of
89,892 shapes lie on or within 3 um of the top's straps. The partition must
leave TopMetal2 unfilled, since the top's grid owns that layer over it.

The kit's main rules with density (extra rules left out, 46 minutes on four
threads) then report only these::

    Violated rules are : {'metal1_pin_Offgrid', 'TM2Fil.c', 'TM2.d'}

All 17,552 ``TM2Fil.c`` markers lie in the partitions, from the same
TopMetal2 fill. The 10,240 ``metal1_pin_Offgrid`` markers come from the
kit's memory GDS, 256 of whose Metal1 pin shapes lie off the 5 nm grid (the
top's two memories and two in each partition). ``NW.b`` is clean.

Sign-off's placement, grid, antenna, macros, routing, constrained, clocks
and sdc groups pass. Its crossings group fails only because the top's
sign-off file lists no ``[[crossing]]`` entry for the resets, ``mbist_run``
and the APB handshake.

Not run: the kit's extra DRC rules, LVS, the stricter antenna deck, a whole
sign-off run, and flat timing across both levels.
