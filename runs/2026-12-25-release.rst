Release 1.0: clean-checkout sign-off of ea745c5
===============================================

``make signoff`` ran from a clean checkout of commit ``ea745c5`` in a new
worktree with an empty build folder and an empty home folder. The flow
rebuilt both levels to GDS and the hand-off views in 1,477 s. Both levels
then ran the sign-off command under the release bars, which compare their
figures with ``runs/signoff.csv``, and every own check followed. The whole
run took 82 minutes, beside the kit decks of the run record Kit decks
beyond sign-off on the final top::

    === flow: passed in 1477 s
    === partition: passed in 867 s
    === top: passed in 2035 s
    === model: passed in 6 s
    === four_state: passed in 2 s
    === floorplan_check: passed in 3 s
    === route_results: passed in 3 s
    === layout_checks: passed in 252 s
    === scan_shift: passed in 5 s
    === mbist_netlist: passed in 6 s
    === mbist_netlist_timed: passed in 173 s
    === four_state_netlist: passed in 9 s
    === handoff_timing: passed in 81 s
    === equivalence: passed in 38 s
    failed steps: none
    14 passed, 0 failed

The verdict lines of the two sign-off runs::

    SIGNOFF PASS flux_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS flux_readout: 30 passed; not applicable: lock, frozen, rebuilt, faults

The ``lock`` check reads not applicable in a checkout outside the project
folder, since it compares the project with the locked limits beside it.

The final DEF files of both levels are identical, byte for byte, to those
of the build folder kept from run to run, in which the top was signed off
for the record and the kit's decks ran. The GDS files differ there only in
the libraries' and cells' dates.

.. list-table:: Sign-off figures of the clean-checkout run (``build/signoff/NAME/report.json``)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - verdict under the release bars
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - setup slack, every mode, slow corner (ns)
     - +0.223
     - +0.283
   * - hold slack, every mode, fast corner (ns)
     - +0.058
     - +0.067
   * - static drop at the peak workload's power
     - 0.31 % at 118.44 mW
     - 0.83 % at 499.6 mW
   * - mutants, whole draw and control draw
     - 26 of 30, 17 of 20
     - 30 of 30, 19 of 20
   * - cell area (um2)
     - 830,028
     - 252,737

.. list-table:: Own checks of the same run (``build/signoff_logs/``)
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, every mode at both corners
     - setup +0.069 ns (slow), hold +0.031 ns (fast); insertion 4.394 ns,
       skew 0.582 ns
   * - die figures
     - 10,283,009 um2 at 1.347 : 1, channels 39.84 um, five taps a rail,
       decap 4.42 %, spares 2.15 % within 149.85 um
   * - flat drop
     - 1.44 % and 1.24 % on VDD and VSS; 1.80 % and 1.55 % at 1.25 times
   * - GDS cells
     - every kit cell read once and equal to the kit's
   * - scan shift, MBIST at zero delay and timed at both corners, four-state
       runs of the RTL and of the final netlists
     - pass
   * - hand-off model, with a 0.1 ns transition and with the board driver
     - worst hold optimism +0.020 and +0.018 ns (slow corner), limit 0.05
   * - stand-alone constraints, equivalence of both routed netlists
     - pass
