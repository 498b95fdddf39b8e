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
5.28 um (x) and 11.34 um (y) on every side for the pins and the supply taps. Widths count in sites of 0.48 um and heights in rows of 3.78 um, so
``W`` and ``H`` are first rounded up to whole sites and rows, and every
macro lands on the row grid. The layout settings compute the die from the
LEF, so a new abstract of another size gives a new die without edits.

The spine is 85 rows tall. About 750 nets cross it from west to east in its
west half (the streams of the east partitions, the configuration and BIST
wires of the west ones and the scan chains), and its horizontal layers
(Metal3 and Metal5) carry some 3.8 tracks a micron of height once the
routing reserve is taken off. A spine of 58 rows left 600 tracks beside the
capture memory, and its first global routes overflowed by 68,000 tracks,
so the spine now leaves about 100 um on either side of that memory. The channel takes
the 125 north pins down to the spine on Metal2 and Metal4 and is as wide as
the limit of 40 um allows.

.. list-table:: Floorplan for a partition of 1815.36 x 1186.92 um
   :header-rows: 1

   * - Item
     - Value
   * - partition ``W`` x ``H`` (whole sites and rows)
     - 1815.36 x 1186.92 um
   * - halo ``h_x``, ``h_y``
     - 20.16 um, 22.68 um
   * - channel ``c``
     - 39.84 um, x = 1840.80 to 1880.64 (40 um at most)
   * - spine ``s``
     - 321.30 um, y = 1220.94 to 1542.24
   * - core
     - (5.28, 11.34) to (3716.16, 2751.84), 3710.88 x 2740.50 um
   * - die
     - 3721.44 x 2763.18 um (10,283,009 um2), 1.347 : 1
   * - ``u_partition_0``, ``u_partition_1``
     - (25.44, 34.02) and (1880.64, 34.02), R0
   * - ``u_partition_2``, ``u_partition_3``
     - (25.44, 1542.24) and (1880.64, 1542.24), MX
   * - capture memory
     - (894.72, 1319.22), MX
   * - event FIFO
     - (2911.20, 1402.38), R0

Positions are lower-left corners in um. With an abstract whose width or
height is not a whole number of sites or rows, the placed channel and spine
come out a little wider than planned.

Spine and channels
------------------

Both memories are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um),
whose pins lie on one long edge, and each faces logic of its own: the event
FIFO its pins south and the capture memory its pins north. The event FIFO stands R0 with
its top edge five rows under the north row, flush with the east
partitions' east edge and next to the event pins. The capture memory stands
MX in the middle of the spine's height, 161 um west of the channel, so the
wires that pass it from west to east keep a passage of about 100 um above
and below it, and the channel's wires fan out clear of its corner. Neither
memory covers a partition's pins: those lie west of each partition's
middle and on the spine's edges.

The core reset synchronizer is held in a small region at the middle of the
spine, under the channel's mouth, because its output must reach the
``core_rst_n`` pin of every partition within the cycle, and from the reset
pin's corner it could not reach the east partitions in time.

Between the west and east partition of each row runs a plain channel. It
carries the APB, ramp and test wires from the north edge down to the spine,
and nothing may be placed in it. A hard placement blockage covers both
channels, and their rows are removed, so that they carry no rails, via
stacks or fill cells. Another blockage keeps cells 10.08 um off the
memories' edges. The strips round the partitions carry a soft blockage, so
global placement leaves them to the spine. The strips at the southwest
corner stay open, because the clock and the reset enter there and their
buffers must stand along the way to the spine.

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

Each signal port has one buffer (an inverter where synthesis inverts the
port), and the placement hook moves it from where global placement put it,
beside the logic that it serves, to the core's edge at its pin. The
legalizer then finds it a site, and repair buffers the wire behind it. The
pin of the macro thus carries a short wire and one cell's input, so an
integrator's driver and the timing views see a small, lumped load. Global
placement had put the input buffers up to 1.58 mm inside the die, 0.9 mm at
the median, so that each input's pin carried that whole wire (run record
Port buffers at the pins). The north pins' buffers stand in the rows
between the partitions' top edge and the core's edge, the west and east
pins' buffers at the spine's ends.

Power grid
----------

TopMetal2 carries supply only. Its straps run east and west across the core
in the bands that the partitions' TopMetal2 fill leaves free, which the
partition's physical design document gives as its hand-off rule: 15 bands
84.82 um apart, the first centred 0.28 um below the partition's south edge
in its own frame. Each band takes one strap 28 um wide. The bands are
symmetric about the partition's midline, so the MX row takes its straps at
the same offsets from its lower edge as the R0 row does. Each row of
partitions gets a set of straps of its own, so the spine's height need not
be a whole number of band pitches. Nets alternate from strap to strap, and a
macro grid joins the straps by vias to the partitions' TopMetal1 supply
pins. The spine has Metal1 rails and TopMetal1 straps (4 um, one pair every
20 um), which are kept off the partitions, since TopMetal1 there belongs to
the partitions' own grid, and off the channels and the 30 um of spine under
their mouths, whose wires need the tracks that the straps' via stacks take.
Each memory's supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run upright
on Metal4 and are crossed by Metal5 stripes that join the spine's TopMetal1
straps.

The partitions' TopMetal1 pins stop about 11 um short of both edges, so the
outermost strap of each row crosses the pin ends by 2.60 to 3.01 um and reaches
14.26 um beyond the partition. At the pin edge this strap bridges into the
spine and lands vias on the spine's TopMetal1 straps, one net at each spine
edge. At the far edge it is the first strap that the supply taps meet.
The grid builder also joins the TopMetal1 stubs in the halo beyond each row
by a TopMetal2 strip 2 um wide. Where such a strip stands closer than 5 um
to a strap, which the kit asks beside a wide strap (TM2.bR), the grid script
moves it, with its vias, to 5.5 um from the strap (at the south edge, to
y = 12.24 to 14.24 um).

.. list-table:: TopMetal2 straps (y of the strap centres in um)
   :header-rows: 1

   * - Row
     - First strap
     - Last strap
     - Nets from south to north
     - Bridge to the spine
   * - south, R0 at y = 34.02
     - 33.74, VSS
     - 1221.22, VSS
     - VSS, VDD, VSS and so on
     - VSS, y = 1207.22 to 1235.22
   * - north, MX at y = 1542.24
     - 1541.96, VDD
     - 2729.44, VDD
     - VDD, VSS, VDD and so on
     - VDD, y = 1527.96 to 1555.96

The partitions also keep their fill out of the gap between the two
outermost bands at each edge. In each row the net of the band next to the
far edge has only two taps on its edge (VDD in the south row, VSS in the
north row), so its straps carry the most current, and two more straps of
that net, 20.90 um wide, fill the gap, 5 um from each other and from the
neighbouring straps (south row: y = 52.74 to 73.64 and 78.64 to 99.54 um;
north row: y = 2663.62 to 2684.52 and 2689.52 to 2710.42 um). Every TopMetal2
shape of the top stays at 30 um wide or less, above which the kit asks for
slits.

Straps and partition fill together cover 56.81 % of the die, against the
kit's limit of 70 % (``build/flux_readout/final/fill.log``).

Each rail is fed at five taps where the SoC's supply rings cross the north
and south edges, at sixths of the die width, alternating along each edge.
A tap is a TopMetal2 stub 28 um wide from the die edge across every strap
of its net within one band pitch of the first strap of that net that
crosses the partitions' pins, with a pin 10 um square at the die edge. The stub is wider than its pin because a stub of the pin's
width took about a third of the static drop. Where a stub crosses a strap
of the other net, that strap is cut 3 um either side of it. The taps of the
second net at each edge run across the gap's two straps and end on the far
side of the second band's strap.

.. list-table:: Supply taps (x in um; north edge at y = 2763.18, south at y = 0)
   :header-rows: 1

   * - Net
     - North edge
     - South edge
   * - VDD
     - 620.24, 1860.72, 3101.20
     - 1240.48, 2480.96
   * - VSS
     - 1240.48, 2480.96
     - 620.24, 1860.72, 3101.20

For a static drop analysis you give these points as the power sources, 5 um
inside the die edge (y = 2758.18 and 5.00), on TopMetal2. The tap pins are
the block's only supply pins, so an analysis that feeds a net over its pins
uses them as they are.

Scan chains
-----------

After the floorplan every top flop becomes its scan twin, and after the
first global placement the chains are stitched by location. Top chain
``k`` enters at ``scan_in[k]``, runs through chain ``k mod 4`` of partition
``k / 4`` and then through a share of the top's 2,246 flops (140 or 141),
and leaves at ``scan_out[k]``. The spine's flops are cut into sixteen
strips of equal count from west to east, the west half serving the chains
of partitions 0 and 2 and the east half those of partitions 1 and 3, and
each strip is walked in bands of 20 um from the side of its partition. No
chain ends on the first stage of a synchronizer. ``scan_en`` gets its
buffer tree in placement.

The order is written to ``build/flux_readout/place/scan_chains.txt``, one
line a cell, as chain, position and instance. Position 0 of each chain is
the partition's chain (for example ``u_partition_1/scan_chain[2]``), whose
own order the partition's listing gives.

Clock tree
----------

``core_clk`` enters at the southwest corner. A trunk of ``sg13g2_buf_16``
cells, at most 200 um apart, climbs the west lane beside ``u_partition_0``
to the spine, runs along the spine 15 um above its south edge to the middle
between the partitions' clock pins and branches there, equal in length, to
a west and an east end under the pins. Each end drives the two partitions'
clock pins through one ``sg13g2_buf_8`` placed midway between them, and the
root of its half of the top's registers. That root feeds two register
trees, one for the spine's south strip and one for its north strip, below
which the tree builder adds the cells with at most 8 sinks each. Beside a
memory in the spine the strips part at the memory's middle, elsewhere at
the spine's, and the north tree starts beyond the end of a memory that
stands at the root. A tree that held registers on both sides of the capture
memory was routed round the memory's ends, up to 700 um out of its way, and
its registers came 0.3 ns late. Only the trees' roots carry the non-default
rule of double width and spacing, which on every level made the router
detour in the crowded spine.

The earlier of each side's two strip trees is delayed to the later one.
The top's registers are then delayed to the partitions' own latency, which
their timing views give as the earliest and latest register behind the
clock pin. Delay cells in front of each register root, or in front of the
partitions' pins where the registers come late, make the mean arrival at
the top's registers equal to the arrival at the pins plus the middle of
that span. The clock gates, the clock mux and the memories are held off the
tree while it is built and are then hung, each through one cell, on the
tree net that gives the arrival it needs: the gates so that their registers
meet the same mean, the mux so that the APB registers meet it at the fast
corner in test mode, and each memory 0.25 ns ahead of its collar's
registers. Taps within 450 um are taken first, and a tap that comes early
is padded with delay cells ahead of the hanging cell. After detailed
routing, on the extracted wires, a clock gate whose registers come late
against the register trees drops pad cells, and a memory behind that gate
takes them back to keep its lead, because the estimates at the tree price
a gate's chain of small cells over long wires too low. ``pclk`` comes down
the north channel from its pin through one
strong cell at each end to the mux, whose output gets its own tree.

.. list-table:: Clock arrival on the extracted wires, slow corner (ns), layout of commit 9a21b1a
   :header-rows: 1

   * - Group
     - Earliest
     - Mean
     - Latest
   * - partition clock pins
     - 2.67
     - 2.84
     - 3.01
   * - partitions' registers, by their views
     - 3.47
     - 3.92
     - 4.37
   * - top's ``core_clk`` registers
     - 3.67
     - 4.00
     - 4.36
   * - top's registers behind clock gates
     - 3.66
     - 3.94
     - 4.23
   * - APB registers on ``core_clk`` in test mode
     - 3.52
     - 3.92
     - 4.26

Insertion from ``core_clk`` to any register, partitions included, is at
most 4.37 ns at the slow corner against the 5.1 ns allowed. The skew over
both levels is 0.55 ns on mean arrivals and 0.91 ns with the early and late
derates in full, of which the partitions' own tree takes 0.55 ns. The
capture memory stands 0.13 ns and the event FIFO 0.26 ns ahead of its
collar. These figures come from the routed top with the partition's views
(``build/flux_readout/route/clock.txt``). ``make check-flat-timing`` reads
both netlists with their extracted wires and gives 4.434 ns of insertion
and 0.595 ns of skew on late arrivals (run record Release 1.2; the skew
trials are in the run record Closure on the new die: partition loads and
flat skew, section Flat skew).

Routing and fill
----------------

Before global routing an ``sg13g2_antennanp`` diode is placed beside every
partition input and beside every gate that a partition output drives,
since the checker sees a partition only through the antenna areas of its
abstract. Global routing
keeps 15 % of Metal2, 10 % of Metal3, none of Metal4 and 5 % of Metal5
and TopMetal1 in reserve, and repair there prices wires at 1.5 times the kit's capacitance,
because the spine's long parallel wires extract that much higher. After
detailed routing, loads and timing are repaired once more on the extracted
wires, read as sign-off reads them (1.12 times the capacitance at the slow
corner, 0.88 at the fast one), and the changed nets are routed again.

The rows are then filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2``, and
each run of fill cells longer than 20 um is cleared but for at least 2.4 um
at each end, so that active fill can stand in the empty rows. The cleared
stretches start and end on a grid of 4.8 um from the core's edge, so that
the n-well edges of two rows that share their n-well line up or stand well
apart. The GDS is merged
with the memories' and the partitions' GDS, and metal fill (Metal1 to
Metal5, 2 um squares 0.6 um apart) and active fill (2.5 um squares 1 um
apart, clear of every cell) are added to the top cell alone, outside the
partitions and memories. TopMetal1, TopMetal2 and GatPoly get no fill of
the top, since the partitions bring enough of them. The fill step stops
when any TopMetal2 fill of a partition lies within 3 um of the top's own
TopMetal2, which the kit's rule TM2Fil.c forbids.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEFs of the partition and
the top with their layout settings. It fails on a starting utilization of
the partition outside 68 % +- 3, a pin off its edge, a macro in the wrong
orientation or off its row, a channel over 40 um, a signal pin or wire above
the level's ``MAX_ROUTING_LAYER``, and a flop that is not a scan flop. The
make target ``check-floorplan-top`` runs it.

Building it
-----------

You build the top stage by stage. A stage is redone only when the content
of its inputs changes, the partition's views and GDS included.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Results under ``build/flux_readout/``
   * - ``place-top``
     - placed database, DEF, scan order and placed timing, the quick check
   * - ``route-top``
     - clock tree (``cts/``), global route (``grt/``) and detailed route
       (``route/``), each with its database and its timing in both modes and
       corners; ``cts/clock.txt`` and ``route/clock.txt`` give the clock
       figures
   * - ``final-top``
     - ``final/flux_readout.odb``, ``.def`` and ``.v``
   * - ``gds-top``
     - what ``final-top`` makes, the merged and filled
       ``final/flux_readout.gds`` and a picture, ``final/flux_readout.png``
   * - ``drc-top``
     - ``final/drc.log`` and ``final/drc/``, the kit's main and density
       rules on the merged GDS

Detailed routing runs on eight threads, and every other step on four, so
that runs repeat exactly.
