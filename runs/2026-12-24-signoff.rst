Sign-off runs on the widened supply pins
========================================

Both levels were rebuilt from a clean build folder, with the assertion
guard of commit 92562f9, the partition's 16 um TopMetal1 pins and the top's
gap straps of commit 9430662, and the top's clock balance of commit
870f2d2. The whole sign-off command then ran on each level, from a checkout
of the commit named, with ``-j 4 --record``.

Partition, run 4
----------------

From commit 9430662::

    PASS  ir           2 of 2 items passed, 1684 s
    PASS  coverage     4 of 4 items passed, 1713 s
    PASS  gatesim      24 of 24 items passed, 2166 s
    PASS  drc          3 of 3 items passed, 2275 s
    PASS  mutants      2 of 2 items passed, 2449 s
    SIGNOFF PASS flux_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top
---

From commit ccbaaf9, which holds no layout change after the partition's
run::

    PASS  ir           2 of 2 items passed, 754 s
    PASS  gatesim      24 of 24 items passed, 1328 s
    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  drc          3 of 3 items passed, 2043 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS flux_readout: 30 passed; not applicable: frozen, rebuilt, faults, record

The drop that failed the last top run now passes::

    pass drop/VDD: 0.899 % (at most 1.1), 10.8 mV at u_partition_1 (2793.32, 680.4)
    pass drop/VSS: 0.77917 % (at most 1.1), 9.35 mV at clkbuf_6_0_0_clock_east_registers_net (2042.16, 1470.03)

and gatesim passes every run on the synthesized and the final netlist,
since the RTL's assertions now wait until their reset has been seen at a
clock edge.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Partition run 3
     - Partition run 4
     - Top, 2026-12-23
     - Top, 2026-12-24
   * - setup slack (ns)
     - +0.434
     - +0.420
     - +0.441
     - +0.305
   * - hold slack (ns)
     - +0.054
     - +0.057
     - +0.058
     - +0.072
   * - power at the workload (mW)
     - 113.6
     - 113.7
     - 479.6
     - 479.5
   * - static drop, VDD and VSS (%)
     - 0.11, 0.07
     - 0.11, 0.07
     - 1.62, 1.53
     - 0.90, 0.78
   * - lines and branches covered (%)
     - 99.78, 99.74
     - 99.57, 99.50
     - 99.87, 99.38
     - 99.74, 99.24
   * - mutants caught, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - verdict
     - PASS
     - PASS
     - FAIL (gatesim, ir)
     - PASS

The top's worst setup path now runs from the partition pin
``u_partition_0/cfg_rdata[9]`` to the core bridge's response register. Its
slack is 0.136 ns less than in the last top run, whose layout came from
another clock balance and grid; the paths of the two runs were not
compared.

Surviving mutants
-----------------

Both mutant draws pass their limits, but some mutants survive. In the
partition's draw over all modules:

- ``memory_collar.sv:109``, the fail flag's set value stuck at 0;
- ``ramp_accumulator.sv:186``, ``host_read_q`` stuck at 1 in the sum
  memory's read enable;
- ``flux_partition.sv:526``, ``bist_fail`` without its reset;
- ``beat_delay.sv:21``, the data pipe without its reset.

In the partition's control draw:

- ``beat_delay.sv:28``, ``~flush`` stuck at 1;
- ``partition_config.sv:152``, ``accept`` stuck at 1 in the read mux;
- ``trigger_fit.sv:209``, ``memory_hold`` stuck at 0 in ``clear_take``;
- ``trigger_fit.sv:208``, the walk's drop condition stuck at 0;
- ``memory_collar.sv:60``, ``macro_bist_en`` stuck at 1 in ``bist_ready``.

In the top's control draw:

- ``flux_unwrap.sv:108``, the BIST history term of ``clear_start`` stuck
  at 0.

These are open. Each needs a sharper bench check, or a written reason why
no input reaches it.

Not run here
------------

The kit's DRC deck on the merged top outside sign-off (``make drc-top``)
and the stricter antenna deck were not run on these layouts.
