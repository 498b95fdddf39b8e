Layout checks across both levels
================================

The top of ``flux_readout`` holds four copies of the hardened
``flux_partition``. The sign-off command judges each level on its own. The
top sees a partition only through its abstract and timing views, and a
partition is fed and timed at its own pins. The checks on this page read
both levels together. They time the flat design, measure the die and the
partition's decap and spares, and add up the static drop along the supply
path that runs through the partitions' own grid. Each check prints its
figures as it runs, writes them under ``build/checks/``, and exits non-zero
when a figure misses its limit or when an input is missing or cannot be
read.

Running the checks
------------------

The checks read the layouts that the flow has built and never start the
flow. Build the partition (``gds-partition`` and ``views-partition``) and
the top (``gds-top``) first. The databases are named to make by their full
path, so a missing one stops make with "No rule to make target" and the
file's name.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Reads
     - Results under ``build/checks/``
   * - ``check-flat-timing``
     - final databases of both levels, the partition's SPEF files
     - ``flat_timing/timing.MODE.CORNER.txt``, worst paths in
       ``timing.MODE.CORNER.paths.txt``
   * - ``check-die``
     - placed and final DEF of the top, final DEF of the partition
     - ``die/figures.txt``
   * - ``check-flat-ir``
     - the top's final DEF, a sign-off run of the partition
     - ``flat_ir/figures.txt``, the top's drop analysis in ``flat_ir/top/``
   * - ``check-layout``
     - all of the above
     - each check runs to its end, and the target fails if any one fails

The partition's sign-off run is ``build/signoff/partition``, which ``make signoff`` writes, unless
you name another with ``CHECK_PARTITION_RUN``. Flat timing takes about half
a minute, the die figures a few seconds, and the drop check some minutes
for the top's own drop analysis, which is redone only when the top's final
DEF or the partition's run is newer.

.. list-table:: Limits
   :header-rows: 1

   * - Figure
     - Limit
   * - setup and hold slack, every mode at both corners
     - at least 0
   * - ``core_clk`` insertion delay to any flop or memory, slow corner
     - at most 5.1 ns
   * - ``core_clk`` skew over the flops and memories of both levels, slow
       corner
     - at most 0.7 ns
   * - channel between the west and east partition of each row
     - at most 40 um
   * - decap cells, share of the partition's standard-cell area
     - at least 4 %
   * - spare gates and flops, share of the partition's instances
     - at least 1 %
   * - distance from any point of the partition's core to a spare
     - at most 150 um
   * - flat static drop at the workload's power
     - at most 1.6 % of VDD
   * - flat static drop at 1.25 times that power
     - at most 2 % of VDD

Flat timing
-----------

Both netlists are written from the final databases, and the top's wires are
extracted from its final database with the platform's extraction rules,
with which the partition's SPEF files were extracted too. The flow's own
netlist of the top leaves out the antenna diodes, whose pins the extracted
wires name, so it is not used.

Each mode (``func``, ``mbist`` and ``scan_shift``) is timed at the slow and
the fast corner, each in a session of its own with only that corner's
Liberty of the kit's cells and memories, because several corners in one
session mix their latencies. The top is linked with the partition's
netlist, and each copy reads the partition's SPEF of that corner under its
own instance path. The capacitance of both levels is read at 1.12 times the
extracted value at the slow corner and 0.88 times at the fast one, as
sign-off reads it. The top's constraints of the mode are read once the wires
are in, because the port budgets count from the mean clock arrival at the
registers. In the flat design that mean includes the partitions' registers,
which the top's own reading leaves out.

Every driver of a net must carry extracted wires. The outputs of the
partition's spare gates are on no net and are left out of that count. A
partition SPEF that is missing, cut short or older than the partition's
database fails the check.

The clock figures come from the ``func`` session at the slow corner. They
take the late rising arrival of ``core_clk`` at every flop and memory clock
pin of both levels. The APB registers, which ``pclk`` clocks in this mode,
are left out. The insertion delay is the latest of these arrivals and the
skew is the latest less the earliest. The report also gives each group
(partition and top, flops and memories) and the spread in three other
readings: on the mean of early and late arrival, which is the arrival
without derates, with the early and late derates in full, and over the
flops alone. Note that the memories are clocked about 0.3 ns ahead of their
read registers on purpose, so they set the earliest arrival.

Die figures
-----------

The utilization of the die is the area of the top's standard cells, other
than fill and decap cells, and of its memories, plus each partition's cells
and memories as its final DEF gives them, over the top's core. The core is
the extent of the rows. The utilization is reported for the placed and the
final top, with no limit.

The channel of each row is the gap between the outlines of its west and
east partition. The decap share is the area of the ``sg13g2_decap_*`` cells
over that of the other standard cells, fill left out, which is how the
partition's flow counts it when it places decap ahead of detailed routing.

The spares are the cells that the partition's spare script names
``spare_N_K``, a flop and ten gates in each cluster. The tie cells of a
cluster (``spare_N_tie_low`` and ``spare_N_tie_high``) do not count. Their
share is taken over every instance other than fill and decap cells. The
reach is the distance from the farthest point of the partition's core,
under the memories too, to the outline of the nearest spare. It is found on
a grid that is refined around the farthest points until the bound is within
5 nm. The four copies are one block, so the partition's figures hold for
each of them.

Flat static drop
----------------

TopMetal2 runs east and west. Each supply tap feeds the first strap of its
net that crosses the partitions' pins, at the far end from the spine, so
the current to the spine, and to the partition's own cells, runs north and
south along the partition's TopMetal1 supply pins. The partition's own drop
analysis feeds it at those pins, and the top's analysis takes each partition
as one load, so neither level prices that leg in full.

The check adds three drops for each net.

1. The top's worst drop, from sign-off's drop analysis of the top, which the
   check runs into ``build/checks/flat_ir/top/``. A run whose drop misses
   the top's own limit still serves, and only a run that ends without a
   verdict stops the check.
2. The partition's worst drop, from its sign-off run.
3. The leg, the resistance of the net's TopMetal1 pins of one partition in
   parallel (their widths and lengths from the partition's LEF, the sheet
   resistance from the technology LEF) times the current that the pins
   carry on average: half the partition's own current, which is drawn along
   their length, and a quarter of the spine's current, which passes through
   each of the four partitions.

The currents follow from the partition's power in its sign-off power report
and the top's power report less the partitions, at the supply of the top's
analysis. The sum is judged at the workload's power and at 1.25 times it,
with every drop scaled alike.

The sum is an upper bound. The worst points of the three drops do not
coincide, and the top's analysis already carries part of the current along
the partitions' pins, because it injects each partition's load at one point
of them. Part of the leg is therefore counted twice.

Checks that must fail
---------------------

Each check has a target that feeds it a bad input. Each of these must fail,
and one that passes means that its check no longer sees its input.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Expected failure
   * - ``check-flat-timing-bad``
     - the partition's SPEF cut short after 100 nets
     - drivers without extracted wires
   * - ``check-die-bad``
     - the partition's decap cells renamed as fill cells
     - decap share of 0 %
   * - ``check-flat-ir-bad``
     - a partition run whose VDD log stops before its worst drop
     - the results cannot be read
   * - ``check-markers-bad``
     - a report database of the kit's decks with one marker
     - one marker counted
