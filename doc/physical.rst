Physical design of the partition
================================

``flux_partition`` is laid out as a hard block of 1670 x 1190 um with all of
its pins on the north edge, which faces the spine of the top. It holds the
seven memories of one partition, about 49,000 placed cells, and a power grid
on Metal5 and TopMetal1 whose TopMetal1 straps are the block's supply pins.
Signals use Metal2 to Metal5. The top places four copies, R0 in the south
row and MX in the north row.

Size
----

The size comes from a trial synthesis of the complete partition RTL at the
slow corner, with every flop counted as its scan twin.

.. list-table:: Trial synthesis
   :header-rows: 1

   * - Figure
     - First complete RTL
     - RTL at the latest layout
   * - cells, memories included
     - 46,476
     - 43,579
   * - cells without buffers and tie cells
     - 44,816
     - 42,195
   * - flops
     - 6,056
     - 5,873
   * - cell area as synthesized
     - 692,802 um2
     - 656,899 um2
   * - cell area with scan flops
     - 781,265 um2
     - 742,741 um2
   * - memory area (five 2P, two 1P)
     - 667,694 um2
     - 667,694 um2

Utilization counts the cells over the core area that the memories leave
free. At the starting utilization of 62 % the first trial needs a core of
667,694 + 781,265 / 0.62 = 1,927,800 um2. The die of the top is two
partitions wide with a channel of 40 um and two partitions tall with a spine
of 220 um, and it is to stay at 1.3 : 1. With a margin of 10 um round the
core, that ties the core width to its height as ``Wc = 1.3 Hc + 129 um``,
and the area then gives a core of 1650 x 1170 um and a die of
1670 x 1190 um. The top's die comes out at 3380 x 2600 um. The widest row
of memories (history, channel and state) takes 1587 um of the 1650.

The RTL has shrunk a little since the first trial, so the same core now
starts at 59.0 %, and placement with its port and repair buffers brings it
to 61.9 %. Note that the stock flow reports utilization with the memories
counted as cells (72 % here), which is not the figure used above.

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
5. The CORDIC band, 430 um tall: both lanes' phase and flux CORDICs, the
   ramp reference, the products and the accumulators. Its height follows
   from the trial's unit areas (about 480,000 um2 here against 306,000 um2
   in the north band) at equal utilization.
6. The Q-sum memories of both lanes on the south edge, their pins facing
   north.

Each lane's I-sum and Q-sum memories share a column and face that lane's
accumulators across the CORDIC band.

.. list-table:: Memories (lower-left corners in um)
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Position
   * - ``u_trigger_fit.u_template.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - R0
     - (875.04, 1060.58)
   * - ``u_trigger_fit.u_history.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - MX
     - (10.08, 719.28)
   * - ``u_flux_unwrap.u_state.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - MX
     - (894.72, 719.28)
   * - ``u_ramp_accumulator_0.u_sums_i.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - R0
     - (91.68, 578.31)
   * - ``lane_1.u_ramp_accumulator.u_sums_i.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - R0
     - (894.72, 578.31)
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
logic out of it while repair buffers may still stand there. Every wire
between the two bands passes either this channel or the 62 um strip east of
the memories, so the channel is where global routing is tightest. A second
soft blockage covers the pocket west of the lane 0 I-sum memory, which the
history memory closes to the north: logic of the north band placed there
would route round the history memory.

Hard blockages keep cells 10 um off each memory's pin edge and 3 um off its
other edges.

Pins
----

All 289 signal pins are on Metal4 at the north edge, 2.4 um apart, with
12 um between interfaces. ``core_clk`` stands at the centre of the edge
(x = 835.2 um) and ``core_rst_n`` next to it, since both fan out to every
flop. West of the clock follow the sample stream, right above the channel,
then the flux words, the configuration requests and answers, the events, the
MBIST broadcast and fail flags, and the scan and test pins, which end at
x = 50.4 um. No pin stands over the template memory.

Power grid
----------

Metal1 rails rise in via stacks to TopMetal1 straps, 6 um wide, one pair of
VDD and VSS every 79.8 um, which are the block's supply pins. They are wider
than the partition alone needs, because the top feeds the whole die through
them. Each memory's supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run
upright on Metal4 and are crossed by Metal5 stripes, 2 um wide every 16 um,
close enough to land on both the periphery's ``VDD!`` and the array's
``VDDARRAY!``. These stripes join the TopMetal1 straps. The rows carry no
Metal5 straps, as those would stand in the way of the via stacks from the
rails to TopMetal1.

Scan
----

After the floorplan every ``sg13g2_dfrbpq`` flop is replaced by its
``sg13g2_sdfrbpq`` twin of the same drive. Its ``SCE`` joins ``scan_en`` and
its ``SCD`` takes the flop's own output, so the function stays unchanged
until the chains are stitched by location after a first global placement.
``scan_in`` and ``scan_out`` stay unconnected in the RTL until then.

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
     - ``scan_en`` = 0
   * - ``mbist``
     - 6.666 ns
     - ``scan_en`` = 0, ``bist_enable`` = 1
   * - ``scan_shift``
     - 40 ns
     - ``scan_en`` = 1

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

``core_rst_n`` gets less than a data pin, because its buffer tree reaches
every flop of the partition, while the top's wire from its synchronizer to
the pin beside the clock is short. The layout flow uses a fourth file, with
``scan_en`` left free at 2.0 ns, so that the shift paths get hold repair
and ``scan_en`` gets a buffer tree. ``test_mode`` drives nothing inside the
partition and has no constraint.

Building it
-----------

You build each stage with ``make synth-partition``,
``make floorplan-partition`` and ``make place-partition``. Results land under
``build/flux_partition/``: the database, DEF and picture of each stage, and
``place/timing.txt`` and ``place/cells.txt`` with the placed timing at the
slow corner and the cell count. ``make congestion-partition`` routes the
placement globally and reports its congestion and timing, and
``make views-partition`` writes the LEF abstract and the slow, typical and
fast timing views of the placed block into ``build/flux_partition/views/``.
A stage is redone only when the content of its inputs changes. The tools
and their versions are listed in the tools folder's README.
