Release 1.2: STATUS at the end of a run, and a new layout of both levels
========================================================================

Release 1.2 mends ``STATUS`` bit 3 at the end of an MBIST run and carries
``TRIGGER.POLARITY`` in the sources, so both levels were laid out again from
the RTL rather than patched. This record gives the fault, the mend and its
test, the two layout problems that the new partition met and their fixes,
and the figures of the record run and of the clean-checkout run.

STATUS bit 3
------------

A ``STATUS`` read whose APB transfer starts 10 to 13 core cycles before
``mbist_done`` rises at the pin returned 0x2: done, not running, and no
clear walk owed. Bit 1 is the controller's ``done``; bit 3 was the OR of the
partitions' ``cfg_clear_busy``. At the end of a run the controller drops
``bist_enable``, waits three cycles and sets ``done``, while each partition
registers ``bist_enable``, lets ``flux_unwrap`` see its fall in
``bist_history``, sets ``clear_pending`` in ``trigger_fit`` a cycle later
and registers ``clear_busy``. Bit 3 therefore rose about four cycles after
bit 1.

``core_bridge`` now holds a flag from reset and from the cycle in which
``done`` rises until it sees ``clear_busy``, and bit 3 is the OR of that
flag, the rising edge of ``done`` and ``clear_busy``. A run that ends a
begun walk still reads bit 3 clear while it runs, since the flag clears
once the partitions show the walk.

The bench's new ``status`` test (tb/README.rst, Runs) places each run's
``mbist_run`` edge so that its one ``STATUS`` read starts 0.9 core cycles
later against the rise of ``mbist_done`` than the read before, over 16
cycles before to 2 after the rise, and checks the first read after each
reset and the end of runs that hold off a walk. On the previous
``core_bridge``::

    ERROR status: read 5: STATUS 00000002 in a read from cycle -11 to 13 after the rise of mbist_done, expected 00000001 or 0000000a
    ERROR status: read 6: STATUS 00000002 in a read from cycle -10 to 14 after the rise of mbist_done, expected 00000001 or 0000000a
    ERROR status: read 7: STATUS 00000002 in a read from cycle -9 to 15 after the rise of mbist_done, expected 00000001 or 0000000a
    ERROR status: read 8: STATUS 00000002 in a read from cycle -9 to 15 after the rise of mbist_done, expected 00000001 or 0000000a
    BENCH FAIL: 4 errors in test status

On the mended one all twelve runs pass, in about 22 s together. Hand-made
mutants of the new logic were run against the test: 22 of 28 fail it, among
them every stuck or inverted term of the edge, the flag and the OR. Six
cannot be seen at the pins, and they are weaknesses of the bench, not of the
design:

* the flag's reset value, or its reset dropped: the partitions raise
  ``clear_busy`` about three cycles after the release, before any APB read
  can sample ``STATUS``, even in test mode;
* the reset of the registered ``done``, or its reset dropped: ``done`` is
  itself 0 after reset;
* ``|clear_busy`` turned into ``&clear_busy``, in either place: all four
  partitions start and end their walks in the same cycle.

Two readings came out of the test. A run started from the pin as early as
the pin allows after the release of ``core_rst_n`` cuts the reset's walk
rather than holding it off, since the partitions start it about three
cycles after the internal release. And a second run holds off the first
run's walk only when it starts one or two cycles after ``mbist_done``
rises; a later start cuts the walk. Both agree with the specification's
MBIST section.

The partition laid out again
----------------------------

The partition was synthesized from the RTL with the polarity register and
laid out with the scripts of release 1.0. Two stages failed.

The load ECO stopped::

    eco: 5 drivers above 90 % of their capacitance limit at the slow corner
    Error: eco.tcl, 117 eco: u_trigger_fit.u_template.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) has no stronger twin for a load of 73.8 fF

``A_DOUT[17]`` of the template memory drives an ``sg13g2_a22oi_1`` 230 um
away on 257 um of wire, 73.8 fF at sign-off's scale against the pin's
64 fF. A memory pin can't be sized, so the stage now puts an
``sg13g2_buf_4`` just outside the macro's pin-edge halo on such a net. The
next trial stopped in legalisation, with a sized event queue register
(``u_event_queue.ring[5][18]``) left overlapping its neighbour: the stage
kept the sized cells by the timer's names, and the escaped database names
of those registers did not match, so they were held in place. They are now
kept by their database names. The stage then read::

    eco: eco_load14846 u_trigger_fit.u_template.u_macro/A_DOUT[17] -> sg13g2_buf_4, 71.1 fF at the slow corner against 64 fF
    eco: eco_load14847 u_trigger_fit.u_template.u_macro/A_DOUT[7] -> sg13g2_buf_4, 61.2 fF at the slow corner against 64 fF
    eco: eco_load14848 u_trigger_fit.u_template.u_macro/A_DOUT[15] -> sg13g2_buf_4, 58.5 fF at the slow corner against 64 fF
    eco: 0 drivers above their capacitance limit at sign-off's scale after the change

(three event queue registers were sized up beside them).

The router's reading of the routed partition in ``mbist`` at the slow
corner then missed setup by 0.156 ns on a flux CORDIC stage
(``u_flux_cordic_0.positive[2]`` to ``stage[3][21]``), which has +0.48 ns
in ``func``. The router models gate inputs that switch together, and under
the mode's case analysis it adds up to 0.03 ns at several gates of that
path (tools/README.rst). The repair under ``mbist`` ran after the clock
tree on placement wires, where it reached +0.241 ns, and routing took
0.4 ns of it. The same repair now runs again on the global routes
(``flow/flux_partition/post_global_route.tcl``).

.. list-table:: Router's reading of the routed partition, slow corner (ns)
   :header-rows: 1

   * - Mode
     - Before
     - After
   * - ``func`` setup
     - +0.267
     - +0.326
   * - ``mbist`` setup
     - -0.156
     - +0.230
   * - hold, fast corner
     - +0.067
     - +0.070

Sign-off times every mode alike, and reads +0.392 ns in all three.

The top laid out again
----------------------

The top's scripts ran unchanged and met timing, but sign-off's crossing
check found a scan chain that now ends on
``u_test_control.u_apb_reset.stage_2``, a ``pclk`` register, where the
previous layout ended one on an APB bridge register::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_test_control.u_apb_reset.stage_2 (pclk) to scan_out[2] (core_clk)

The stitch goes by location, so which register ends a chain follows from
the placement. The register is read at ``scan_out`` only in scan shift,
where ``pclk`` is taken from ``core_clk`` and the synchronizer is bypassed,
so the existing entry for the APB bridge now names the synchronizer too. A
crossings run with it passes 12 of 12 items.

Figures
-------

From the record run (``make signoff`` with ``SIGNOFF_RECORD=1`` on the
build of commit ``9a21b1a``, ``build/signoff/NAME/report.json`` and
``build/signoff_logs/``), against the clean-checkout run of release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - partition setup slack, every mode, slow corner (ns)
     - +0.233
     - +0.392
   * - partition hold slack, fast corner (ns)
     - +0.058
     - +0.089
   * - top setup slack (ns)
     - +0.280
     - +0.277
   * - top hold slack (ns)
     - +0.067
     - +0.050
   * - flat setup and hold (ns)
     - +0.085, +0.031
     - +0.048, +0.031
   * - insertion delay and skew over both levels (ns)
     - 4.394, 0.582
     - 4.434, 0.595
   * - power at the peak workload (mW)
     - partition 118.44, top 499.58
     - partition 119.24, top 504.86
   * - static drop
     - partition 0.31 %, top 0.83 %, flat 1.44 % and 1.24 %
     - partition 0.16 %, top 0.85 %, flat 1.31 % and 1.23 %
   * - flat drop at 1.25 times the power
     - 1.80 % and 1.55 %
     - 1.63 % and 1.53 %
   * - cell area (um2)
     - partition 830,028, top 252,737
     - partition 831,685, top 250,893
   * - synthesized cells
     - partition 44,954, top 8,094
     - partition 44,954, top 8,120
   * - mutants, whole draw and control draw
     - partition 26 of 30, 17 of 20; top 30 of 30, 19 of 20
     - the same
   * - decap, spares
     - 4.42 %, 2.15 % within 149.85 um
     - 4.43 %, 2.14 % within 149.85 um
   * - Metal2 density with fill
     - partition 35.27 %, die 35.37 %
     - partition 35.03 %, die 35.16 %
   * - hand-off model, worst hold optimism (slow corner)
     - +0.020 ns, +0.018 ns with the board driver
     - +0.038 ns, +0.036 ns with the board driver (limit 0.05)

Every own check passed in the record run. The partition's sign-off passed
all 28 checks that apply; the top's failed only the crossing above, before
its entry. The die's Metal2 density comes from the kit's density rules on
the top's GDS, run by hand for this record (``run_drc.py --density_only``);
``make drc-top`` gives the same table with the main rules.

The drop of the partition alone halved while its power rose by 0.7 %. The
sign-off report was read for its total only, and the cause was not
traced.

Not run on this layout: the kit's decks beyond sign-off (``make drc-top``,
``make antenna-strict-top`` and ``make drc-extra-top``), the timed scan
shift (``make check-scan-shift-timed``), and the whole polarity run with
the layout's delays, which release 1.1 ran on its ECO netlist. The bench's
polarity and status runs ran on the RTL and, in sign-off's ``gatesim``, on
the synthesized and final netlists of both levels at zero delay.

Clean-checkout run
------------------

``make signoff`` then ran from a clean clone of commit ``02c2b51``, placed
beside the project's folder so that the sign-off command's ``lock`` check
compares the locked limits, with an empty build folder and an empty home
folder. The whole run took 104 minutes. It rebuilt both levels to GDS and the hand-off views, ran the
sign-off command on both levels under the release bars, which compare each
run's figures with ``runs/signoff.csv``, and every own check. The final
DEF files of both levels are byte for byte those of the record run. Each
step's time, in the order in which the steps ended::

    === flow: passed in 2426 s
    === model: passed in 4 s
    === four_state: passed in 1 s
    === floorplan_check: passed in 3 s
    === route_results: passed in 3 s
    === scan_shift: passed in 8 s
    === mbist_netlist: passed in 6 s
    === mbist_netlist_timed: passed in 248 s
    === four_state_netlist: passed in 8 s
    === handoff_timing: passed in 107 s
    === equivalence: passed in 45 s
    === partition: passed in 1355 s
    === top: passed in 2137 s
    === layout_checks: passed in 332 s
    failed steps: none
    14 passed, 0 failed

The verdict lines::

    SIGNOFF PASS flux_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS flux_readout: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed at both levels, so every main figure of the table above
lies within 2 % of the record run's (a slack within 2 % of the period).
``lock`` passed at both levels (2 of 2 items). The sign-off figures and
the own checks' figures equal those of the record run above in every digit
that the table gives.
