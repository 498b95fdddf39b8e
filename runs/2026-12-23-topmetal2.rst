TopMetal2 between the partition and the top
===========================================

The kit's DRC deck on the merged top GDS failed two TopMetal2 rules::

    Violated rules are : {'metal1_pin_Offgrid', 'TM2Fil.c', 'TM2.d'}
    TopMetal2  Density % = 74.86%  [Min = 25.00%,  Max = 70.00%]

Cause
-----

The partition filled TopMetal2 over its whole outline (47.88 %), so that it
passed the kit's density rules on its own, and the top ran its supply straps
(20.71 um every 70.15 um, 59 % of the area) across the partitions on the
same layer. The top merges the partition's signed-off GDS as it stands, so
it cannot take that fill out. Over the partitions the two layers added up
past 70 %, and 17,552 fill shapes stood within 3 um of a strap.

Fix
---

The partition's fill now leaves 17 bands free, 35 um wide and 80.83 um
apart, symmetric about the partition's midline, and the two gaps next to
the outermost bands. This is the partition's hand-off rule, and the top puts
one strap of 28 um in the middle of every band, a set of 17 straps for each
row of partitions. The outermost strap at the pin edge bridges into the
spine, as before, and the one at the far edge takes the supply taps. Because
the bands are symmetric, the MX row takes its straps at the same offsets
from its own lower edge as the R0 row, and no partition moves::

    pdn: TopMetal2 straps 28.00 um wide every 80.83 um in each row of partitions, 3.03 um over the pin ends
    pdn: row at y = 34.02, R0, straps from y = 33.76, VSS first
    pdn: row at y = 1648.08, MX, straps from y = 1647.82, VDD first

The top's fill step now stops if any partition fill lies within 3 um of the
top's TopMetal2, which otherwise shows only in the deck, after most of an
hour::

    fill: TopMetal2 covers 57.22 % of the die, 0 of 31136 block fill shapes closer than 3 um to the top's TopMetal2

Fewer straps over the partitions raised the static drop, and trials of the
grid at placement showed where it went. A static analysis with 115 mW in
each partition, fed at the ten taps, read 2.51 % with straps of 24 um and
the taps' stubs 10 um wide, and 1.69 % once the stubs were 30 um wide. The
stubs now widen to 28 um behind their 10 um pins.

.. list-table:: Static drop, 115 mW in each partition, fed at the taps (VDD, VSS)
   :header-rows: 1

   * - Grid
     - Placed
     - Routed
   * - straps 20.71 um every 70.15 um, stubs 10 um
     - 2.20 %, 2.08 %
     - 2.25 %, 2.14 %
   * - same, stubs 30 um
     - 1.82 %, 1.73 %
     - not run
   * - banded, straps 24 um, stubs 10 um
     - 2.51 %, 2.38 %
     - not run
   * - banded, straps 28 um, stubs 28 um
     - 1.74 %, 1.70 %
     - 1.83 %, 1.75 %
   * - same, halo strips taken out
     - not run
     - 1.98 %, 2.29 %
   * - same, halo strips moved (kept)
     - 1.71 %, 1.67 %
     - 1.80 %, 1.72 %
   * - same, on the rebuilt partition
     - not run
     - 1.81 %, 1.74 %

The first deck run on the banded grid was free of ``TM2.d`` and
``TM2Fil.c`` but found a recommended rule::

    Violated rules are : {'TM2.bR', 'metal1_pin_Offgrid'}
    'TM2.bR' edge-pair: (638.84,15;1228.21,15)/(1226.68,19.76;637.31,19.76)

The grid builder joins the TopMetal1 stubs in the halo under the south row
by a TopMetal2 strip 2 um wide, which stood 4.76 um from the outermost
strap, under the 5 um that the kit asks beside a wide strap. The old grid
had the same strip 4.46 um from its strap, which the deck did not flag.
Taking the strips out left the halo's cells on their rails alone and raised
the drop to 2.29 % on VSS, so the strips now move, with their vias, to
5.5 um from the strap.

Results
-------

The new grid changed the floorplan's database, so the top was placed,
clocked and routed again. While this ran, the partition was rebuilt with a
new spare cover, and the top was then built once more from synthesis on
the partition's new views and GDS, which keep the bands. Global routing
ended with no overflow and a setup slack of +0.159 ns, and detailed routing
ended with no violation. The stage reports, on extracted wires::

    func       fast setup worst   1.957 ns, total    0.000 ns; hold worst   0.034 ns, total    0.000 ns (extraction)
    func       slow setup worst   0.271 ns, total    0.000 ns; hold worst   0.159 ns, total    0.000 ns (extraction)
    scan_shift fast setup worst  26.002 ns, total    0.000 ns; hold worst   0.034 ns, total    0.000 ns (extraction)
    scan_shift slow setup worst  20.943 ns, total    0.000 ns; hold worst   0.159 ns, total    0.000 ns (extraction)

Sign-off's slack and electrical groups pass on the final layout::

    PASS  electrical   28 of 28 items passed, 51 s
    PASS  slack        72 of 72 items passed, 52 s
    figures: period_ns=6.666 setup_slack_ns=0.44095 hold_slack_ns=0.058461

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - partition TopMetal2 density (kit's rules)
     - 47.88 %
     - 29.85 %
   * - top TopMetal2 density (kit's rules)
     - 74.86 %
     - 57.22 %
   * - ``TM2Fil.c`` markers on the merged GDS
     - 17,552
     - 0
   * - ``TM2.d``
     - 1
     - 0
   * - ``metal1_pin_Offgrid`` markers
     - 10,240
     - 10,240
   * - static drop, routed (VDD, VSS)
     - 2.25 %, 2.14 %
     - 1.81 %, 1.74 %
   * - func setup, slow, and hold, fast, stage reports (ns)
     - +0.240, +0.035
     - +0.271, +0.034
   * - sign-off setup and hold slack (ns)
     - +0.387, +0.070
     - +0.441, +0.058

The partition's sign-off DRC (``--only drc``, the kit's rules with density)
passed on the first banded GDS in 22 minutes and on the rebuilt one in
27 minutes. The kit's main rules with density on the merged top (extra
rules left out, four workers, 69 minutes, now ``make drc-top``) then
reported only the kit's own off-grid pins::

    Violated rules are : {'metal1_pin_Offgrid'}
    TopMetal2  Density % = 57.22%  [Min = 25.00%,  Max = 70.00%]

Timing views
------------

The partition's views were already written as the top needs them, and were
left as they are. The make rule runs the view script once for each corner,
each session reading only that corner's libraries, and the script reads the
layout's constraints with the port drivers left out, so that no driving cell
on ``core_clk`` enters the arcs. Each view's log reads the three libraries
of its own corner only, and the clock-to-output of ``cfg_ack`` at the
smallest load reads 1.99, 1.29 and 0.87 ns in the slow, typical and fast
views of the rebuilt partition. The band fill is added to the GDS after the
database, so it does not reach the views.

Off-grid Metal1 pins
--------------------

Every ``metal1_pin_Offgrid`` marker lies in the kit's memory
``RM_IHPSG13_1P_256x64_c2_bm_bist``. Its own GDS holds 256 Metal1 pin shapes
(layer 8, datatype 2) off the 5 nm grid, with 1,024 off-grid corners: one
of the 16 pin shapes of its cell ``RM_IHPSG13_1P_BLDRV``, which it places
256 times. The top and each
partition place two of these memories, ten in all, which gives the 10,240
markers, and each marker falls on a corner of one of those shapes. The
``RM_IHPSG13_2P_256x32_c2_bm_bist`` GDS has none, and the layout's own pins
none.

The merged GDS also holds the memory's cells twice over, since both the
kit's GDS and the partition's bring them under the same names: its
``RM_IHPSG13_1P_BLDRV`` has 32 Metal1 pin shapes where the kit's has 16, each
lying exactly on another.

Not checked
-----------

The kit's extra rules on the top, LVS and the stricter antenna deck were
not run here, nor was flat timing. The whole sign-off runs of both levels
on these layouts are recorded in the sign-off records.
The static drop stays above the top's limit of 1.1 % with 115 mW in each
partition: the taps sit on the north and south edges only, and the current
reaches the die's middle along the partitions' TopMetal1 straps. The drop
analysis here is a script of this run with the kit's layer resistances, not
sign-off's ir check.
