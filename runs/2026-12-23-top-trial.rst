Top trial floorplans and grid
=============================

The top was taken through synthesis, floorplan, grid and placement at full
size several times while the RTL and the partition were still changing
(``make place-top``). The first runs used a stand-in abstract of the planned
1.7 x 1.17 mm and a trial RTL of about 16,000 cells; the later ones the
partition's own abstract (1670 x 1190 um, then 1815.36 x 1292.76 um) and the
top's RTL (8,102 cells as synthesized, 11,505 placed).

Floorplan
---------

The core of a die given by ``DIE_AREA`` and ``CORE_AREA`` is snapped to whole
rows from the die origin, so a y margin of 10.08 um moved the south row by a
row and the spine came out 215.46 um. The y margin is now 11.34 um (three
rows). ``place_macro`` also moved every partition by up to 1.26 um to align
pins, so the partitions are placed with ``-exact`` on positions that the
floorplan snaps itself.

The macro placer, run with every macro fixed, still put a soft blockage of
the full halo round each macro::

    [WARNING MPL-0106] Wires would crowd the die, so cells keep off the fixed
    macros by their halos, up to 22.2 um, and fill 85.0 % of the free rows

That took 22 um off both sides of the spine. ``RTLMP_ARGS`` now gives it no
halo. With the strips round the partitions open, the event output flops sat
in the east strip up to 400 um from their pins, so the strips carry a soft
blockage.

Placed timing
-------------

Placement alone left weak gates on long wires in the read mux of the core
bridge, with a worst slack of -0.314 ns. A setup repair after sizing
(``POST_RESIZE_TCL``) brought it to +0.327 ns on the stand-in and +0.086 ns
on the first real views. One reading of -1.325 ns came from views that were
rewritten between placement and the timing report; the stage digests now
include the views, and the rerun read +0.086 ns.

Power grid
----------

With straps of 8 um every 30 um and each tap ending on the nearest strap of
its net, a static analysis with 40 mW in each partition (a guess; the
partition has no power figure yet) gave 4.1 % drop on VDD, against the
limit of 1.1 %. Three faults showed. A tap that ended on a strap in the
strip between a partition and the die edge met no partition pin, and most of
the current then ran down one 4 um TopMetal1 strap in the channel::

    TopMetal1,1718.0800,2608.2000,TopMetal1,1718.0800,2615.7600,1.464e-01

The spine reached the rest of the grid only through the channels, because
the partitions' TopMetal1 pins stop 10.42 um short of their pin edge and the
spine's straps may not enter a partition. And the spine's rails rose to
TopMetal1 every 40 um only. The taps now run on to the first strap of their
net that crosses the pins, one strap of each net straddles a spine edge with
vias to the pins on one side and to the spine's straps on the other, and the
spine's TopMetal1 straps stand every 20 um.

.. list-table:: VDD drop at 40 mW a partition, partition of 1670 x 1190 um
   :header-rows: 1

   * - TopMetal2 straps
     - Taps
     - Spine
     - Drop
   * - 8 um every 30 um
     - nearest strap
     - TopMetal1 every 40 um
     - 4.13 %
   * - 10 um every 30 um
     - nearest strap
     - TopMetal1 every 40 um
     - 3.50 %
   * - 16.01 um every 49.40 um
     - nearest strap
     - TopMetal1 every 40 um
     - 9.07 %
   * - 20 um every 60 um
     - first strap over the pins
     - TopMetal1 every 40 um
     - 1.04 %
   * - 16.01 um every 49.40 um, bridges without vias
     - first strap over the pins
     - TopMetal1 every 20 um
     - 0.84 %
   * - 20.01 um every 62.00 um, bridges with vias
     - first strap over the pins
     - TopMetal1 every 20 um
     - 0.62 % (VSS 0.70 %)

The first bridge runs had no vias on them, since the strap offset counts to
a strap's middle. With the partition of 1815.36 x 1292.76 um the same grid
gave 0.84 % on VDD.

.. list-table:: Placed top at the slow corner, functional mode, ideal clocks
   :header-rows: 1

   * - Partition views
     - Die (um)
     - Worst setup (ns)
     - Worst path
   * - stand-in, 1700.16 x 1171.80
     - 3497.28 x 2630.88
     - +0.327
     - core bridge read mux
   * - 1670 x 1190
     - 3437.76 x 2668.68
     - +0.175
     - capture memory read data to its collar
   * - 1815.36 x 1292.76
     - 3727.68 x 2872.80
     - -0.044
     - reset synchronizer to ``u_partition_1/core_rst_n``, 3.74 ns setup in the view
   * - 1815.36 x 1292.76, synchronizer held mid-spine
     - 3727.68 x 2872.80
     - +0.372
     - capture memory read data to its collar
   * - 1670 x 1190, synchronizer held mid-spine
     - 3437.76 x 2668.68
     - -0.518
     - ``core_rst_n`` to the synchronizer, 5 ns bound on the wire
   * - 1670 x 1190, southwest strips open
     - 3437.76 x 2668.68
     - +0.249
     - capture memory read data to its collar
   * - 1815.36 x 1292.76, southwest strips open
     - 3727.68 x 2872.80
     - +0.063
     - reset synchronizer to ``u_partition_3/core_rst_n``

The reset synchronizer sat at the west end of the spine, 2.2 mm from the
east partitions' ``core_rst_n``, and its buffer chain took 2.77 ns against
the 2.73 ns that the partition's view leaves. An inclusive region at the
middle of the spine now holds its two flops there. That lengthened the wire
from the ``core_rst_n`` pin, which is bounded to 5 ns, to about 3 mm, and
with the strips at the southwest corner soft-blocked its path missed by
0.518 ns after legalization (+0.35 ns at the end of the setup repair). With
those strips open it passes. The legalizer still moves one cell by about
600 um in every run; which one was not traced.

TopMetal2 was read once in windows of 200 um on the grid of 20.01 um
straps: 68.0 % at most, stubs and straps counted apart, against the LEF's
70 %.

Not checked: the drop with the partitions' real power, which no run has
given yet, the kit's density deck, hold (left to the clock tree), scan
stitching at the top, and routing. The views of 1815.36 x 1292.76 um were written from the
partition's placement for this trial only.
