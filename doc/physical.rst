Physical design of the partition
================================

``flux_partition`` is laid out as a hard block of 1815.36 x 1186.92 um with
all of its pins on the north edge, which faces the spine of the top. It
holds the seven memories of one partition, about 53,000 placed cells, and a
power grid on Metal5 and TopMetal1 whose TopMetal1 straps are the block's
supply pins. Signals use Metal2 to Metal5. The top places four copies, R0 in
the south row and MX in the north row.

Size
----

The outline was sized from the synthesis of the release 1.0 RTL at the
slow corner (run record Partition outline at 62 % in the sign-off reading).
Utilization is read as sign-off reads it: the standard cells, with
every flop counted as its scan twin, plus the memories, over the core area.
The partition starts at 68 % in that reading, denser than the die's 62 %,
so that the die meets its outline at RTL freeze (see below).

.. list-table:: Synthesis behind the outline
   :header-rows: 1

   * - Figure
     - Value
   * - cells, memories included
     - 44,771
   * - flops
     - 5,875
   * - standard-cell area as synthesized
     - 660,504 um2
   * - standard-cell area with scan flops
     - 745,781 um2
   * - memory area (five 2P, two 1P)
     - 667,694 um2
   * - core needed at 62 %
     - 2,279,799 um2

The RTL of release 1.2 adds the polarity register. It synthesizes to 44,961
cells with 5,876 flops and 660,553 um2 of standard cells
(``build/flux_partition/synth/``), and the outline stays as it is.

Each flop grows by 14.52 um2 as it becomes an ``sg13g2_sdfrbpq`` of the same
drive. The top's die is two partitions wide with the halos (2 x 20.16 um), a
channel of 36.48 um and margins (2 x 10.08 um), and two partitions tall with
the halos (2 x 22.68 um), a spine of 219.24 um and margins (2 x 11.34 um),
which the top-level floorplan document gives. For that die to stay at
1.3 : 1, the partition's width ``W`` and height ``H`` must satisfy
``2 W + 96.96 = 1.3 (2 H + 287.28)``. With a margin of 10.08 um (x) and
11.34 um (y) round the core, the area then gives a core of 3,740 sites by
336 rows. Routing at the top later took the spine to 321.30 um and the
channel to 39.84 um, so the die is 3731.04 x 2974.86 um, or 1.25 : 1,
as the top-level floorplan document derives.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 1815.36 x 1186.92 um
   * - core
     - (10.08, 11.34) to (1805.28, 1175.58), 1795.20 x 1164.24 um
   * - starting utilization
     - 68.2 % (netlist), 70.5 % on the placed DEF with buffers and spares
   * - top's die from this abstract
     - 3721.44 x 2763.18 um, 1.347 : 1

The earlier outline of 1670 x 1190 um counted the cells over the core area
that the memories leave free, which reads 73.4 % in the sign-off sense.
The floorplan check (``scripts/check_floorplan.py``) holds the reading
above to 68 % +- 3.

Die outline at RTL freeze
-------------------------

The design frozen for release 1.0 placed 1,473,023 um2 in each partition
(805,329 um2 of cells, buffers and ties, and 667,694 um2 of memories) and
403,432 um2 at the top (217,071 um2 of cells and 186,361 um2 of memories),
6,295,524 um2 in all. At 62 % the die's core was then 10,154,071 um2. With
the present margins round the core this gave the following outlines.

.. list-table:: Die at 62 % from the placed area
   :header-rows: 1

   * - Aspect
     - Die
   * - 1.26 : 1, as the present core
     - 3,593 x 2,865 um
   * - 1.30 : 1
     - 3,653 x 2,817 um

The limits hold the die to at most 10,300,000 um2 with an aspect of 1.25 to
1.35 : 1. Two partitions side by side with the channel take about 3,720 um
of width, so the die may be at most about 2,768 um tall. The spine needs its
321.30 um for the wires that cross it (see the top-level floorplan
document), and the halos and margins take 68.04 um, so each partition may
be at most 1,189 um tall. The partition is therefore 1186.92 um tall (314
rows), at 68 % starting utilization, and the margin at the west and east
die edges is 5.28 um. The die is 3721.44 x 2763.18 um (10,283,009 um2,
1.347 : 1), and it places the design of release 1.2 at 62.95 %
(``make check-die``).
The candidates that were weighed are in the outline run record.

Floorplan
---------

From north to south the partition holds these rows.

1. The pin edge. The template memory fills the east half of it, with its
   pins facing south, and the west half holds the input and output
   registers beside the pins.
2. The north band: unwrap, trigger and fit, event divider and queue,
   configuration, and the collars of the memories around it.
3. The history memory (west) and the state memory (east), their pins facing
   north, with the repeater channel between them.
4. Back to back with them, the I-sum memories of lane 0 (west) and lane 1
   (east), their pins facing south, with the channel between them.
5. The CORDIC band, 425 um tall: both lanes' phase and flux CORDICs, the
   ramp reference, the products and the accumulators.
6. The Q-sum memories of both lanes on the south edge, their pins facing
   north.

The CORDIC band is sized so that both bands start at the same utilization,
from the unit areas of a hierarchical synthesis (about 480,000 um2 in the
CORDIC band against 306,000 um2 in the north band, whose area loses the
template memory). Of the 749 um of core height that the memory rows leave,
the band takes 425 um, which the floorplan script computes from the core. Each lane's I-sum and Q-sum memories share a column
and face that lane's accumulators across the band.

.. list-table:: Memories (lower-left corners in um)
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Position
   * - ``u_trigger_fit.u_template.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - R0
     - (1020.48, 1056.80)
   * - ``u_trigger_fit.u_history.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - MX
     - (10.08, 714.28)
   * - ``u_flux_unwrap.u_state.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - MX
     - (894.72, 714.28)
   * - ``u_ramp_accumulator_0.u_sums_i.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - R0
     - (91.68, 573.31)
   * - ``lane_1.u_ramp_accumulator.u_sums_i.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - R0
     - (894.72, 573.31)
   * - ``u_ramp_accumulator_0.u_sums_q.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - MX
     - (91.68, 11.34)
   * - ``lane_1.u_ramp_accumulator.u_sums_q.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - MX
     - (894.72, 11.34)

The floorplan script finds each memory by its macro and instance path and
places it from the core's own corners, so a new core size moves them with
it. The channel between the two middle rows is 99.84 um wide (x = 794.88 to
894.72 um). It carries the samples south and the flux phases north, because
the memories block Metal1 to Metal4, and a soft placement blockage keeps
logic out of it while repair buffers may still stand there. The wider core
leaves a strip of 205 um east of the middle rows, which is the second way
between the bands. A second soft blockage covers the pocket west of the
lane 0 I-sum memory, which the history memory closes to the north: logic of
the north band placed there would route round the history memory.

Hard blockages keep cells 10 um off each memory's pin edge and 3 um off its
other edges.

Pins
----

All 289 signal pins are on Metal4 at the north edge, 2.4 um apart, with
12 um between interfaces. ``core_clk`` stands at the centre of the edge
(x = 907.68 um) and ``core_rst_n`` next to it. West of the clock follow the
sample stream, right above the channel, then the flux words, the
configuration requests and answers, the events, the MBIST broadcast and
fail flags, and the scan and test pins, which end at x = 137.28 um. No pin
stands over the template memory.

Power grid
----------

Metal1 rails rise in via stacks to TopMetal1 straps, one pair of VDD and VSS
every 79.8 um, which are the block's supply pins. The grid builder draws
them 6 um wide with via stacks of that width, and a script after it widens
the TopMetal1 metal and its pin shapes to 16 um, leaving the stacks as they
are, so the tracks below keep their room. They are that much wider than the
partition alone needs because the top feeds the whole die through them: at
6 um the leg along them took about 0.9 % of the supply, against 0.4 % in the
plan's budget, and the top's own drop analysis, which sees the pins as
wires, read 1.62 % against its 1.1 %. At 16 um the layout of commit
``9a21b1a`` reads 0.85 % at the top and 1.31 % flat with the leg
(``make check-flat-ir``).

Each memory's supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run
upright on Metal4 and are crossed by Metal5 stripes, 2 um wide every 16 um,
close enough to land on both the periphery's ``VDD!`` and the array's
``VDDARRAY!``. These stripes join the TopMetal1 straps. The rows carry no
Metal5 straps, as those would stand in the way of the via stacks from the
rails to TopMetal1.

Scan
----

After the floorplan every ``sg13g2_dfrbpq`` flop is replaced by its
``sg13g2_sdfrbpq`` twin of the same drive, with ``SCE`` on ``scan_en``. After
global placement the 5,876 flops are stitched into four chains by location,
from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table:: Chains
   :header-rows: 1

   * - Chain
     - Flops
     - Region
   * - 0
     - 1,469
     - westmost quarter of the flops
   * - 1, 2, 3
     - 1,469 each
     - the next quarters, eastwards

Each chain takes the flops of one strip of equal count. It runs south
through the west half of its strip and back north through the east half,
in bands of 20 um that turn at each end, so both ends lie near the pin
edge. A ``sg13g2_buf_2`` takes each ``scan_in`` to the first flop, and
another drives each ``scan_out`` from the last flop. No
chain ends on the first stage of a synchronizer (``stage_1`` of
``reset_sync``), since its output may be metastable in capture. Placement
repair gives ``scan_en`` a buffer tree with a fanout of 8 at most.

The chain order is written to ``build/flux_partition/place/scan_chains.txt``
for the scan-shift simulation, one line per flop: the chain, the position
from ``scan_in`` (0 first) and the flop's instance name as in the netlist.

Spares
------

Spare cells are added after global placement, in 104 clusters of eleven
(``nand2``, ``nor2``, ``inv``, ``buf``, ``and2``, ``or2``, ``xor2``,
``mux2``, ``a21oi``, ``o21ai`` and one ``sg13g2_sdfrbpq_1``) with a tie-low
and a tie-high cell that hold every input. They are 1,144 cells, 2.2 % of
the placed instances. A cluster takes three rows of 43 sites
(20.64 x 11.34 um) and stands fixed on whole sites. Its outer rows are full
and every row begins and ends with a spare, so the outline of its spares is
the cluster's box. The spare gates are kept as they are through repair. The
spare flops stay free, so their clock pins are reached by the tree, with
``D``, ``SCD`` and ``SCE`` low and ``RESET_B`` high.

The clusters are chosen by a greedy cover of the whole core, under the
memories too. Its points are the centres of rectangles two sites wide and
two thirds of a row tall (0.96 x 2.52 um). No point of a rectangle lies
farther from a cluster than its centre plus half the diagonal, 1.35 um, so
every centre is held within 148.65 um of a cluster, and every point of the
core then lies within 150 um. The cover needs 74 clusters. The other 30
stand where the logic lies farthest from a cluster, which keeps the share.
The spare script checks the placed spares against every centre again and
stops the flow with an error when any point is out of reach. The flow's
``cells.txt`` finds the farthest point to within 5 nm, by the method of the
die figures (Layout checks across both levels, section Die figures).

Most clusters stand in the free rows. The rows run through the memories'
halos and carry their rails, so a cluster can also stand in a halo. It does
so in the pin-free stretches of a pin edge (two stretches of 31.5 um on each
dual-port memory), at least five sites from any pin. East of the repeater
channel, no free row comes near enough to the seam between the I-sum row and
the middle memory row. The nearest free rows, below the I-sum memory's pin
halo and above the state memory's, lie 298.62 um apart, so the line of
points between them (y = 713.16 um) lies more than 148.65 um from both.
Its points at x = 940.80 to 1135.68 um and 1356.48 to 1451.52 um are
reached from three clusters:

* one in the repeater channel at (870.72, 721.98), against its east side.
  The channel's soft blockage only holds global placement out, so a fixed
  cluster is legal there.
* two in the state memory's pin halo at (1086.72, 854.28) and
  (1401.12, 854.28), 3.03 um above its pin edge. They face 12 pins each
  (bits 10 and 11, and bits 21 and 22), whose Metal2 escapes pass over the
  cluster, because the cells use Metal1 alone.

A third cluster in that halo, at (1377.12, 858.06), covers the one point
that crowding leaves open to the free rows.

A fixed cell under a hard blockage fails the placement check, so the script
cuts each run of a cluster's cells out of the halo it stands in and leaves
the rest of the halo in place.

.. list-table:: Spares on the placed partition
   :header-rows: 1

   * - Figure
     - Value
   * - clusters
     - 104: 95 in the free rows, 5 in pin-free stretches of halos, 1 in the
       repeater channel, 3 in front of pins
   * - spare gates and flops
     - 1,144, 2.2 % of the instances
   * - farthest point of the core from a spare
     - 149.85 um, at (616.80, 11.34) under the lane 0 Q-sum memory
   * - run time of the spare script
     - about 10 s

Clock tree
----------

The tree is built with leaf clusters of 8 at most, which the kit's fanout
limit needs, and a skew limit of 0.2 ns. The memories' clock pins are held
off the tree while it is built. Each memory then hangs on a tap of its own
tree (the gated tree of ``u_trigger_fit`` for the history and template
memories) through one buffer placed beside the tap, chosen so that the
memory is clocked about 0.3 ns ahead of the registers of its own wrapper,
which take its read data. This gives the 5.3 ns read access that much more
of the cycle.

After the tree the constraints are read again with the tree in place, so the
port budgets count from the mean clock arrival at the registers, and setup
and hold are repaired. Hold is repaired at the fast corner with a margin of
0.1 ns, which the memories' data pins need. Repair moves the registers
behind the trigger unit's clock gate later, so the memories are hung again
on the repaired tree before the design is legalized. Repair keeps 0.1 ns of
setup, 20 % of each capacitance limit and 15 % of each slew limit in hand,
because sign-off reads the slow corner with 1.12 times the extracted
capacitance.

.. list-table:: Finished tree, slow corner, extracted wires, layout of commit 9a21b1a (``build/flux_partition/final/timing.func.slow.txt``)
   :header-rows: 1

   * - Figure
     - Value
   * - clock arrival at the 5,980 registers, spares included
     - 1.182 to 1.374 ns, mean 1.279 ns
   * - lead of the memories over their read registers
     - 0.24 to 0.40 ns

Routing and fill
----------------

Global routing reserves 0.4, 0.3, 0.1 and 0.1 of Metal2 to Metal5 and ends
with no overflow. Setup is repaired once more on the global routes under
the case analysis of ``mbist``, because the repair after the tree reads
placement wires and the routed CORDIC stages came out about 0.4 ns slower
in that mode. As after the tree, this repair neither sizes cells down nor
takes buffers out. Antennas are then repaired on the global routes with a
margin of 30 % under the ratios, and again after detailed routing.
Before detailed routing, decap cells of at least 4 % of the standard-cell
area are placed where the grid drops most, and after it the rows are filled
with plain fill cells, since decap placed after routing breaks M1.b.

A load ECO follows detailed routing. The routed wires are extracted and
read at 1.12 times their capacitance, as sign-off reads the slow corner,
and every driver above 90 % of its capacitance limit is sized up. A
memory's output pin has no stronger twin, so an ``sg13g2_buf_4`` is put on
its net instead, 12 um outside the memory's nearest edge, which clears the
pin halo. Only the changed cells are legalised, and only their nets are
routed again. On the layout of commit ``9a21b1a`` the ECO sized three
event queue registers up to ``sg13g2_sdfrbpq_2`` and buffered ``A_DOUT[7]``,
``A_DOUT[15]`` and ``A_DOUT[17]`` of the template memory, the last at
71.1 fF against its limit of 64 fF. No driver was above 90 % of its limit
after it (``build/flux_partition/eco/eco.log``), and the routed partition
reads +0.326 ns of setup in ``func`` and +0.230 ns in ``mbist`` at the
slow corner (``build/flux_partition/final/timing.MODE.slow.txt``). Repair at
global route keeps its margin on the estimated wires, but one scan net was
routed 1,898 um long round a crowded region and ended 5 % over its limit at
sign-off (``runs/2026-12-24-closure.rst``).

Metal fill of Metal1 to TopMetal1 is added in the database. The GDS then
gets the fill that the database does not hold: squares of 2 and 1 um on
Metal1 to Metal3 in the gaps that the database's fill leaves, Activ fill in
the outline's margin and the memories' halos, where no cell stands, and
TopMetal2 fill between the bands that the top's supply straps take.
TopMetal2 stays free in the database and the LEF abstract.

TopMetal2 bands
---------------

The top runs its supply straps east and west over the partition on
TopMetal2, and it merges the partition's signed-off GDS as it is, fill
included. The partition's TopMetal2 fill therefore keeps out of fixed bands,
and these bands are the partition's hand-off rule to the top. Positions are
in the partition's own frame, from the south edge of its outline.

.. list-table:: Bands free of TopMetal2 fill
   :header-rows: 1

   * - Item
     - Value
   * - bands
     - 15, centred at y = -0.28 + 84.82 k um for k = 0 to 14
   * - width of a band
     - 35.00 um
   * - also free
     - the gaps between bands 0 and 1 (y below 102.04 um) and between bands
       13 and 14 (y above 1084.88 um)
   * - strap the top may place in a band
     - centred, at most 28 um wide
   * - fill in the 12 other gaps
     - rows of 10 x 9 um tiles, 3 um apart

The bands are symmetric about the midline (band 14 is centred 0.28 um beyond
the north edge, as band 0 is beyond the south edge), so a copy placed MX shows
the same bands as one placed R0. The outermost bands are placed for a strap
of 28 um that crosses the ends of the TopMetal1 supply pins by 3 um. The pins
stop 10.71 um short of both edges, so that strap is centred
about 10.71 + 3 - 14 = -0.26 um from the edge, and at the pin edge it
reaches about 14.26 um into the spine. Fourteen pitches then span
1186.92 + 2 x 0.26 um, which gives 84.82 um once rounded to 0.01 um, so that
the top's straps stay on the manufacturing grid, and band 0 moves to
-0.28 um. A band holds the strap and 3.5 um on either side, where
the kit asks for 3 um from fill to TopMetal2 (TM2Fil.c). Each gap of
49.82 um between two bands takes rows of tiles 9 um tall with 3 um
between them. The gaps next to the outermost bands stay free because the
top's supply taps cross them to reach the second strap.

With this fill the block's TopMetal2 density is 27.87 % by the kit's
density rules, which ask for 25 % to 70 %. If you change the outline or the
reach of the supply pins, this rule changes with it. The band positions
stand in the partition's fill script and in the top's grid script, and both
levels must then be rebuilt. The top's fill step stops when any partition fill lies within 3 um
of the top's own TopMetal2.

Constraints
-----------

The partition is timed in three modes, all on ``core_clk`` with 0.2 ns of
setup and 0.05 ns of hold uncertainty and 5 % derates.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Period
     - Case analysis
   * - ``func``
     - 6.666 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``mbist``
     - 6.666 ns
     - ``scan_en`` = 0, ``test_mode`` = 0, ``bist_enable`` = 1
   * - ``scan_shift``
     - 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Every input and output is registered at the pins, so the budgets give the
top's wire most of the cycle. They count from the mean clock arrival at the
registers.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Input or output delay
   * - ``sample_*``, ``flux_*``, ``event_*``, ``cfg_*``, ``bist_*``
     - 4.0 ns
   * - ``core_rst_n``
     - 2.5 ns
   * - ``scan_in``, ``scan_out``
     - 4.0 ns, and 20 ns in ``scan_shift``

The reset enters through a synchronizer (``u_reset_sync``), so in ``func``
and ``mbist`` the reset tree starts from its last stage. In test mode the
synchronizer is bypassed and the tree starts from the pin. The layout flow
uses a fourth file, with ``scan_en`` left free at 2.0 ns and ``test_mode``
left free, so that the shift paths get hold repair, ``scan_en`` gets a
buffer tree, and the reset tree is repaired from both of its sources.

Views for the top
-----------------

The LEF abstract and the Liberty views at the slow, typical and fast corners
are written from the routed database, each corner in a session of its own
with only that corner's libraries, on extracted wires. They are written
from the layout's constraints with no driving cells on the ports, because a
driving cell on the clock port would enter every arc of the view. Those
constraints leave ``scan_en`` and ``test_mode`` free, so the views keep the
arcs of every mode, and the top's own case analysis selects among them.

Building it
-----------

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Results under ``build/flux_partition/``
   * - ``make synth-partition``
     - ``synth/``: netlist and its reports
   * - ``make floorplan-partition``
     - ``floorplan/``: database, DEF and picture
   * - ``make place-partition``
     - ``place/``: database, DEF, picture, ``timing.txt``, ``cells.txt``
       and ``scan_chains.txt``
   * - ``make congestion-partition``
     - ``place/congestion.txt``, a trial global route of the placement
   * - ``make route-partition``
     - ``cts/``, ``grt/`` and ``route/``: a database after each stage, and
       for the routed one ``cells.txt``, ``checks.txt`` and
       ``timing.func.slow.txt`` and ``timing.func.fast.txt``
   * - ``make gds-partition``
     - ``final/``: ``flux_partition.odb``, ``.def``, ``.gds`` and ``.png``,
       ``checks.txt``, ``density.txt`` and ``timing.MODE.CORNER.txt``
   * - ``make views-partition``
     - ``views/``: ``flux_partition.lef`` and
       ``flux_partition_{slow,typ,fast}.lib``

A stage is redone only when the content of its inputs changes: its own
settings file (``place.mk``, ``cts.mk``, ``route.mk`` or ``finish.mk``
beside ``config.mk``), its scripts and the database of the stage before.
``make place-partition`` takes about 15 s, and the stages up to the routed
database about a minute more, on four threads (eight for detailed routing).
The GDS fill and the density rules take about 8 and 6 minutes. The tools
and their versions are listed in the tools folder's README.

Cell count and lanes
--------------------

The specification plans about 25,500 cells a partition and 118,000 in all
as placed. The counts of the first complete synthesis, and of the placed
design at commit ``1ed0bc7``, are these.

.. list-table:: Cells by level and lane count
   :header-rows: 1

   * - Figure
     - ``LANES`` = 2
     - ``LANES`` = 1
   * - partition, synthesized
     - 43,579
     - 28,448
   * - partition, placed, without buffers and ties
     - 45,466
     - not placed
   * - partition, placed, all cells
     - 51,402
     - not placed
   * - top's own cells, synthesized
     - 8,125
     - 8,125
   * - whole die, synthesized
     - 182,441
     - 121,917

One lane comes nearer to 118,000, but it serves 512 channels at one sample
a cycle a partition, and the specification's throughput of two samples a
cycle a partition and its planned partition size of 51,000 cells both
assume two lanes. ``LANES`` therefore stays at 2. The cells a partition run
to about twice the plan's estimate because every flop is a scan flop with
a reset and because synthesis keeps every register of the RTL.
