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

The whole command
-----------------

``make signoff`` from commit 72d96ce passed both sign-off runs and every
own check but the floorplan check, which reads the partition's placed DEF
and found none, since the build had only gone to GDS. Its flow step now
builds both placed DEFs, and from commit fe0074d it ended::

    === partition: passed in 1699 s
    === top: passed in 2193 s
    === layout_checks: passed in 207 s
    failed steps: none
    11 passed, 0 failed

Surviving mutants
-----------------

Both mutant draws pass their limits, but ten mutants survive. Each was
switched on by hand in a scratch copy of the RTL, without assertions as in
the mutant runs, and every top output was traced in all twelve runs of the
bench against the unmutated RTL. All 120 traces were identical. Further
scratch runs then probed the windows in which a mutant could matter. None
of the ten shows at a port in a way that the specification defines, so the
bench is unchanged and the survivors stay open.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Draw
     - Mutant
     - Why no port shows it
   * - partition, all
     - ``memory_collar.sv:109``, the fail flag's set value stuck at 0
     - The flag is set only by a March read that mismatches, which takes a
       faulty memory. The memory models are ideal, and the bench may not
       override the collar's fault parameter or reach inside the design.
   * - partition, all
     - ``flux_partition.sv:526``, ``bist_fail`` without its reset
     - Its input is the OR of the collars' flags, always 0 for the same
       reason, and it loads that 0 at the first clock of reset.
   * - partition, all
     - ``beat_delay.sv:21``, the data pipe without its reset
     - The channel travels with its valid bit, which is reset, and every
       use of it is qualified by valid.
   * - partition, all
     - ``ramp_accumulator.sv:186``, ``host_read_q`` stuck at 1
     - The Q-sum memory is read in every cycle. A read that meets a write
       returns the old word and changes nothing, and the extra reads land
       in the collar's read register only after its real reads are used.
       The cost is power.
   * - partition, control
     - ``beat_delay.sv:28``, ``~flush`` stuck at 1
     - One extra beat reaches the accumulate stage in the first MBIST
       cycle, and the pipe and the collar guard absorb it. Only the
       parity of the last period can follow, and the next stream's first
       beat rewrites it.
   * - partition, control
     - ``partition_config.sv:152``, ``accept`` stuck at 1 in the read mux
     - ``cfg_rdata`` then changes in idle cycles, but the core bridge reads
       it only with ``cfg_ack``, and every branch that raises ``cfg_ack``
       writes ``cfg_rdata`` at the same edge.
   * - partition, control
     - ``trigger_fit.sv:209``, ``memory_hold`` stuck at 0 in ``clear_take``
     - It matters only when a second MBIST run starts within two cycles of
       the first one's end. STATUS bit 3 then reads 1 during the second
       run on the RTL and 0 on the mutant. The interface document does not
       say what bit 3 shows while a clear walk is owed but held off by a
       run, so no check was written.
   * - partition, control
     - ``trigger_fit.sv:208``, the walk's drop condition stuck at 0
     - With MBIST started exactly at channel 127's walk start, the walk is
       taken and dropped after the run, and the clear that follows ends
       one cycle later. The specification fixes no cycle for that clear.
   * - partition, control
     - ``memory_collar.sv:60``, ``macro_bist_en`` stuck at 1 in
       ``bist_ready``
     - It differs only if the BIST enable goes high, low and high on
       consecutive cycles, and the controller keeps it low for at least
       four cycles between runs.
   * - top, control
     - ``flux_unwrap.sv:108``, the BIST history term of ``clear_start``
       stuck at 0
     - Partition 2 then skips its clear after MBIST. The March leaves the
       state and history memories all zeros, which is what the clear
       writes, and STATUS bit 3 is the OR of four partitions whose clears
       run in the same cycles.

The trigger-fit survivor at line 209 is caught from commit ``dd990cf``,
once the interface document defined STATUS bit 3 for a clear that waits
behind a run (see the record of STATUS bit 3 behind a second MBIST run).

Not run here
------------

The kit's main rules with density on the merged top (``make drc-top``,
four workers, 61 minutes) flag only the memory's own off-grid pins, as on
the last top::

    Violated rules are : {'metal1_pin_Offgrid'}
    TopMetal2  Density % = 59.70%  [Min = 25.00%,  Max = 70.00%]

with 10,240 markers. The kit's extra rules and the stricter antenna deck
were not run on these layouts.
