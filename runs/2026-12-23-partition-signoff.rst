Partition sign-off runs
=======================

Three whole runs of the sign-off command were made on the routed partition,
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

Run 3, with ``--record``, was made from commit a52aefa on the partition
rebuilt with the banded TopMetal2 fill and the new spare cover, and with
the bench's ``quadrants`` and ``test_mode`` runs. It passed every group::

    PASS  coverage     4 of 4 items passed, 887 s
    PASS  drc          3 of 3 items passed, 2434 s
    PASS  gatesim      24 of 24 items passed, 2619 s
    SIGNOFF PASS flux_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - setup slack (ns)
     - +0.443
     - +0.504
     - +0.434
   * - hold slack (ns)
     - +0.076
     - +0.090
     - +0.054
   * - power at the workload (mW)
     - 113.4
     - 114.6
     - 113.6
   * - DRC, LVS, IR drop
     - pass
     - pass
     - pass
   * - mutants caught, all and control
     - 25 of 30
     - not run
     - 26 of 30, 15 of 20
   * - verdict
     - FAIL
     - FAIL
     - PASS
