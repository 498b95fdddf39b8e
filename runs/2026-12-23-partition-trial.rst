Partition trial synthesis and outline
=====================================

The first complete partition RTL was synthesized with the layout's
constraints at 6.666 ns (``make synth-partition``). The estimate of the
layout met the clock with 0.20 ns to spare, and no unit missed by far.

::

    Note: [FLOW-040] 46476 cells, 6056 of them registers, area 1360495.9; the clock of 6.67 ns is met with 0.20 ns to spare

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, 7 memories included
     - 46,476
   * - buffers, tie cells
     - 1,651, 2
   * - cells without buffers and ties
     - 44,816
   * - cell area, scan flops mapped
     - 781,265 um2 (692,802 as synthesized)
   * - memories
     - 667,694 um2

At 62 % of the core outside the memories this needs 1,927,800 um2, and the
1.3 : 1 rule for the top's die gives a core of 1650 x 1170 um in a die of
1670 x 1190 um, which is the plan's estimate. A hierarchical build of the
same RTL put about 480,000 um2 of cells in the CORDIC band and 306,000 um2 in
the north band, which sets the band between the sum rows at 430 um.

The RTL has changed since. The netlist under the latest layout has 43,579
cells and 742,741 um2 with scan flops, which starts this core at 59.0 %.
The outline stays until the RTL settles.

Not checked: equivalence of the netlist, and the trial with the memories'
views of the other corners.
