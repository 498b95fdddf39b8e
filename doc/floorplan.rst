Top-level floorplan
===================

The top of ``flux_readout`` is four copies of the hardened partition around
a horizontal spine. The south row holds ``u_partition_0`` (west) and
``u_partition_1`` (east), placed R0. The north row holds ``u_partition_2``
and ``u_partition_3``, mirrored about the x axis (MX). Every partition has
its pins on the north edge of its own outline, so in both rows the pin edge
faces the spine, and because MX keeps x, the clock pin of every copy stands
at the same point along that edge. The spine holds the top's own logic and
its two memories, and every sample, flux, event, configuration and BIST wire
runs along it.

Sizes
-----

The die follows from the partition's abstract. With the partition ``W`` by
``H``, the core is ``2 W + 2 h_x + c`` wide and ``2 H + 2 h_y + s`` tall,
where ``h_x`` and ``h_y`` are the halo between the partitions and the core
edge, ``c`` is the channel and ``s`` the spine. The die adds a margin of
10.08 um (x) and 11.34 um (y) on every side for the pins and the supply
taps. Widths count in sites of 0.48 um and heights in rows of 3.78 um, so
``W`` and ``H`` are first rounded up to whole sites and rows, and every
macro lands on the row grid. The layout settings compute the die from the
LEF, so a new abstract of another size gives a new die without edits.

.. list-table:: Floorplan for a partition of 1815.36 x 1292.76 um
   :header-rows: 1

   * - Item
     - Value
   * - partition ``W`` x ``H`` (whole sites and rows)
     - 1815.36 x 1292.76 um
   * - halo ``h_x``, ``h_y``
     - 20.16 um, 22.68 um
   * - channel ``c``
     - 36.48 um, x = 1845.60 to 1882.08 (40 um at most)
   * - spine ``s``
     - 219.24 um, y = 1326.78 to 1546.02
   * - core
     - (10.08, 11.34) to (3717.60, 2861.46), 3707.52 x 2850.12 um
   * - die
     - 3727.68 x 2872.80 um, 1.30 : 1
   * - ``u_partition_0``, ``u_partition_1``
     - (30.24, 34.02) and (1882.08, 34.02), R0
   * - ``u_partition_2``, ``u_partition_3``
     - (30.24, 1546.02) and (1882.08, 1546.02), MX
   * - capture memory, event FIFO
     - (1020.48, 1406.16) and (2912.64, 1406.16), R0

Positions are lower-left corners in um. With an abstract whose width or
height is not a whole number of sites or rows, the placed channel and spine
come out a little wider than planned.

Spine and channels
------------------

Both memories (``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 x 118.78 um)
stand R0 with their top edge five rows under the north row, so their pins,
which lie on their south edge, face the spine's logic, and the partitions'
pin edge above them stays open for wires. The event FIFO is flush with the
east partitions' east edge, next to the event pins. The capture memory
stands over the east end of the west partitions, clear of their pins, which
lie west of each partition's middle, and clear of the channel's mouth,
where the APB and test wires enter the spine.

The core reset synchronizer is held in a small region at the middle of
the spine, under the channel's mouth, because its output must reach the
``core_rst_n`` pin of every partition within the cycle, and from the reset
pin's corner it could not reach the east partitions in time.

Between the west and east partition of each row runs a plain channel. It
carries the APB, ramp and test wires from the north edge down to the spine,
and nothing may be placed in it. A hard placement blockage covers both
channels, and another keeps cells 10.08 um off the memories' edges. The
strips round the partitions carry a soft blockage, so global placement
leaves them to the spine. The strips at the southwest corner stay open,
because the clock and the reset enter there and their buffers must stand
along the way to the spine.

Pins
----

.. list-table:: Pin edges
   :header-rows: 1

   * - Ports
     - Edge
     - Where
   * - ``core_clk``
     - west
     - southwest corner, y = 20.16 um, Metal5
   * - ``core_rst_n``
     - west
     - beside the clock, y = 26.04 um
   * - ``sample_*``
     - west
     - within the spine's span, partitions 0 and 1 in the lower half
   * - ``flux_*``
     - west
     - beside the spine, partitions 0 and 1 below it, 2 and 3 above it
   * - ``event_*``
     - east
     - within the spine's span
   * - ``apb_*``, ``pclk``, ``presetn``, ``ramp_start``, test and MBIST pins
     - north
     - centred over the channel

West and east pins alternate between Metal3 and Metal5 at a pitch of
0.84 um, and north pins between Metal2 and Metal4 at 0.96 um. The top routes
signals on Metal2 to TopMetal1.

Power grid
----------

TopMetal2 carries supply only. Its straps run east and west over the whole
core, partitions included, and a macro grid joins them by vias to the
partitions' TopMetal1 supply pins. The spine has Metal1 rails and TopMetal1
straps (4 um, one pair every 20 um), which are kept off the partitions,
since TopMetal1 there belongs to the partitions' own grid. Each memory's
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run upright on Metal4 and
are crossed by Metal5 stripes that join the spine's TopMetal1 straps.

The partitions' TopMetal1 pins stop 10.42 um short of their pin edge, so a
plain strap cannot reach both a partition's pins and the spine's straps.
The grid therefore sizes its TopMetal2 straps so that one strap of each net
straddles one edge of the spine, 3 um over the pins and 7 um into the
spine, and spaces them at the shortest pitch that places both bridges and
keeps TopMetal2 under two thirds of the area. For this partition that is
20.71 um every 62.76 um, with the bridges at y = 1313.07 and 1539.02 um.

Each rail is fed at five taps where the SoC's supply rings cross the north
and south edges, at sixths of the die width, alternating along each edge.
A tap is a TopMetal2 stub 10 um wide from the die edge to the first strap
of its net that crosses the partitions' pins, with a pin on its outer
10 um. Where a stub crosses a strap of the other net, that strap is cut
3 um either side of it.

.. list-table:: Supply taps (x in um; north edge at y = 2872.80, south at y = 0)
   :header-rows: 1

   * - Net
     - North edge
     - South edge
   * - VDD
     - 621.28, 1863.84, 3106.40
     - 1242.56, 2485.12
   * - VSS
     - 1242.56, 2485.12
     - 621.28, 1863.84, 3106.40

For a static drop analysis you give these points as the power sources, 5 um
inside the die edge (y = 2867.80 and 5.00), on TopMetal2. The tap pins are
the block's only supply pins, so an analysis that feeds a net over its pins
uses them as they are.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEFs of the partition and
the top with their layout settings. It fails on a starting utilization of
the partition outside 62 % +- 3, a pin off its edge, a macro in the wrong
orientation or off its row, a channel over 40 um, a signal pin or wire above
the level's ``MAX_ROUTING_LAYER``, and a flop that is not a scan flop. The
make target ``check-floorplan-top`` runs it.
