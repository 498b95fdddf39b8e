Partition sign-off runs
=======================

Two whole runs of the sign-off command were made on the routed partition,
each with its own output folder.

Run 1, on the first routed layout, failed on structure and constrained,
because the 104 spare flops had no clock::

    fail undriven: 104 undriven nets and pins not listed under [[allow]] what = "undriven": spare_0_0.CLK, ...
    fail registers: 104 registers are clocked in no mode: spare_0_0/CLK, ...

It also failed on rtl, where 250 CORDIC stage registers differ in name or
form from the RTL, and on mutants, with 25 of 30 caught. The spare flops
are now on the clock tree. The CORDIC modules are listed as retimed, since
the equivalence check proves the routed partition equal to the RTL.

Run 2, with ``--record``, passed every layout, timing and deck group,
structure, constrained and rtl included. Its bench failed in the ``mbist``
run, because it read a revision of the bench that was still being edited
and is not committed. Gatesim failed for the same reason, and coverage and
mutants could not run. The committed bench passes in the landing checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup slack (ns)
     - +0.443
     - +0.504
   * - hold slack (ns)
     - +0.076
     - +0.090
   * - power at the workload (mW)
     - 113.4
     - 114.6
   * - DRC, LVS, IR drop
     - pass
     - pass
