Release 1.1: clean-checkout sign-off of 18224e4
===============================================

``make signoff`` ran from a clean clone of commit ``18224e4``, placed beside
the project's own folder so that the sign-off command's ``lock`` check
compares the locked limits, with an empty build folder. One run rebuilt
release 1.0 (both levels to GDS and its hand-off views), applied the ECO of
release 1.1 to the rebuilt partition, and ran the sign-off command on all
four configurations under the release bars, which compare each run's
figures with ``runs/signoff.csv``. Every own check of both releases
followed. The whole run took 105.5 minutes (558 minutes of processor time).

The sign-off runs went in two background chains, the partition before its
top, on 7 cores a run, while the own checks ran one make at a time beside
them (``scripts/run_signoff.sh``). Each step's time, in the order in which
the steps ended::

    === flow: passed in 1435 s
    === model: passed in 5 s
    === four_state: passed in 2 s
    === floorplan_check: passed in 3 s
    === route_results: passed in 3 s
    === scan_shift: passed in 7 s
    === mbist_netlist: passed in 6 s
    === mbist_netlist_timed: passed in 178 s
    === four_state_netlist: passed in 12 s
    === handoff_timing: passed in 86 s
    === equivalence: passed in 37 s
    === partition: passed in 1206 s
    === eco_flow: passed in 1183 s
    === eco_model: passed in 4 s
    === eco_handoff: passed in 146 s
    === eco_scan_shift: passed in 6 s
    === eco_mbist_netlist: passed in 7 s
    === eco_mbist_netlist_timed: passed in 215 s
    === top: passed in 1676 s
    === partition_eco: passed in 1388 s
    === eco_polarity_timed: passed in 1307 s
    === eco_four_state_netlist: passed in 7 s
    === eco_equivalence: passed in 35 s
    === layout_checks: passed in 197 s
    === top_eco: passed in 1705 s
    === eco_layout_checks: passed in 278 s
    failed steps: none
    26 passed, 0 failed

The verdict lines of the four sign-off runs::

    SIGNOFF PASS flux_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS flux_readout: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS flux_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS flux_readout_eco: 32 passed; not applicable: rebuilt, faults

``lock`` passed in all four runs (2 of 2 items); in the clean-checkout run
of release 1.0, which stood outside the project's folder, it read not
applicable. ``frozen`` passed 7 of 7 items in the ECO partition's run
(ports, pins, pin order, outline, placement, base layers, clock tree,
against the released partition DEF) and 4 of 4 in the ECO top's run
(ports, netlist, clock tree, logic, against the released top's netlist).
``goals`` passed 4 of 4 and 6 of 6: no cell added, removed, moved or
resized.

What the run rebuilt
--------------------

The final DEF files of release 1.0, the ECO partition's DEF, its netlist
and its LEF are byte for byte those of the build folder kept from run to
run, in which release 1.0 was signed off for the record and the ECO's
figures were first recorded (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Clean checkout and kept build
   * - ``build/flux_partition/final/flux_partition.def`` (release 1.0)
     - ``c4f66525814e0c97``
   * - ``build/flux_readout/final/flux_readout.def`` (both releases)
     - ``b78c0e4713d6c63d``
   * - ``build/eco/flux_partition/final/flux_partition.def``
     - ``3bd7c2437f55b95c``
   * - ``build/eco/flux_partition/final/flux_partition.v``
     - ``35ac739288d06cab``
   * - ``flux_partition.lef``, release 1.0 and release 1.1
     - ``8ebce5efda13b1a7``, the same for both

Sign-off figures
----------------

From ``build/signoff/NAME/report.json`` of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.0
     - Top 1.0
     - Partition 1.1
     - Top 1.1
   * - verdict under the release bars
     - PASS, 29 checks
     - PASS, 31 checks
     - PASS, 31 checks
     - PASS, 32 checks
   * - setup slack, every mode, slow corner (ns)
     - +0.223
     - +0.283
     - +0.233
     - +0.280
   * - hold slack, every mode, fast corner (ns)
     - +0.058
     - +0.067
     - +0.058
     - +0.067
   * - static drop at the peak workload's power
     - 0.31 % at 118.44 mW
     - 0.83 % at 499.57 mW
     - 0.31 % at 118.44 mW
     - 0.83 % at 499.58 mW
   * - mutants, whole draw and control draw
     - 26 of 30, 17 of 20
     - 30 of 30, 19 of 20
     - 26 of 30, 17 of 20
     - 30 of 30, 19 of 20
   * - cell area (um2)
     - 830,028
     - 252,737
     - 830,028
     - 252,737
   * - cells added, removed, moved, resized
     -
     -
     - 0, 0, 0, 0 (32 nets rerouted)
     - 0, 0, not counted, 0

Own checks
----------

From ``build/signoff_logs/`` of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - flat timing, every mode at both corners
     - setup +0.069 ns (slow), hold +0.031 ns (fast); insertion 4.394 ns,
       skew 0.582 ns
     - setup +0.085 ns (slow), hold +0.031 ns (fast); insertion 4.394 ns,
       skew 0.582 ns
   * - die figures
     - 10,283,009 um2 at 1.347 : 1, channels 39.84 um, decap 4.42 %,
       spares 2.15 % within 149.85 um
     - the same
   * - flat drop, at the workload's power and at 1.25 times
     - 1.44 % and 1.24 %; 1.80 % and 1.55 %
     - the same
   * - GDS cells, hand-off LEF
     - pass
     - pass
   * - hand-off model, with a 0.1 ns transition and with the board driver
       (slow corner)
     - worst hold optimism +0.020 and +0.018 ns, limit 0.05
     - the same
   * - scan shift
     - pass
     - pass; partition chain 2 stitched and measured at 1,470
   * - MBIST at zero delay and timed at both corners, four-state run
     - pass
     - pass
   * - polarity run, register and decision parts, with the layout's
       delays
     -
     - pass at the fast and the slow corner, 941 events each (1,281 s and
       1,229 s of simulation)
   * - equivalence
     - both routed netlists equivalent to the RTL
     - ECO synthesis and ECO layout equivalent to the patched RTL, the
       layout to the synthesis register by register
   * - reference model's own tests
     - pass
     - pass, with the polarity cases

Figures that moved by more than 2 %
-----------------------------------

Against release 1.0, two figures moved by more than the record's 2 %, both
towards more slack:

* The partition's setup slack rose from +0.223 to +0.233 ns (4.6 %). Its
  worst path in both releases is the output ``cfg_rdata[8]``. The ECO's
  incremental route laid the wires around the configuration's read data
  again, and the net from ``rebuffer5051`` to ``output3655`` now carries
  181.28 fF in place of 183.20 fF, which cuts 10 ps from the path.
* The flat setup slack rose from +0.069 to +0.085 ns (23 %). The worst path
  is the same in both, ``u_trigger_fit.derivative_low[10]`` to
  ``derivative_term[19]`` in every partition. The net from ``_52664_`` to
  ``_52665_`` passes the rerouted trigger nets and now carries 59 fF in
  place of 61 fF, which cuts 15 ps.

No other figure of the four reports moved by more than 2 %; the ECO
partition's synthesis counts 44,954 cells against 44,764 (0.4 %), since
it is a synthesis of the patched RTL, and its wire length grew by 0.07 %.

The whole polarity run on the final ECO netlist
-----------------------------------------------

The targets above run the polarity run's register and decision parts. The
whole run, with its walk and MBIST parts, ran on the same final ECO netlist
in the kept build folder, one corner to a make, each with its own
``ECO_GATECHECK`` (``make eco-check-polarity-timed ECO_BENCH_TEST=polarity``).
The last lines at the fast corner::

    [548847.3 ns] polarity: p0 24 decisions in the window of the write came out alike at both values
    [619567.3 ns] polarity: TRIGGER written in the clear walk after an MBIST run
    [654787.3 ns] polarity: TRIGGER of every partition written by 135 cycles after the run, then STATUS 0000000a
    [826727.3 ns] 768 events generated, 768 delivered, 0 dropped
    BENCH PASS
    bench netlist: simulator ended after 3458 s with exit code 0
    bench netlist: timing violations 106 before the release at 227.300 ns (not judged), 10 at synchronizers, 0 while the reset of their domain was low, 0 others
    BENCH NETLIST PASS

and at the slow corner::

    [827027.3 ns] 768 events generated, 768 delivered, 0 dropped
    BENCH PASS
    bench netlist: simulator ended after 3394 s with exit code 0
    bench netlist: timing violations 436 before the release at 227.300 ns (not judged), 30 at synchronizers, 435 while the reset of their domain was low, 0 others
    BENCH NETLIST PASS

What the run does not cover
---------------------------

* The top's ``[frozen]`` table starts from the released top's netlist, so
  it compares the ports, netlist, clock tree and logic but not the
  placement, pins or base layers. The sign-off command refuses a start
  equal to the final layout, and the top of release 1.1 keeps the released
  DEF itself. The released database can't stand as the start either: a
  trial with ``--only frozen`` stopped in the command's own reader, whose
  database format is older than the one the layout flow writes.
* The partition's ``[frozen]`` table has no ``except``: the command
  refuses exceptions that match no change, and the ECO moves, adds and
  removes no cell, so the spares that it uses are named in a comment.
* The kit's decks beyond sign-off did not run on the release 1.1 GDS.
