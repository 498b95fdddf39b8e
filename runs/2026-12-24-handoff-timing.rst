Hand-off timing views against the layout
========================================

The top's Liberty views, SPEF files and constraints for the SoC were
rebuilt from the layouts of commit ``dd990cf`` and checked against flat
timing of both levels' final netlists. ``make handoff`` ran with the
layouts taken as built (``-o gds-top``), then ``make check-handoff-sdc``,
``make check-model`` and their bad-input targets.

Cause
-----

The earlier views were optimistic at every corner, by up to 0.420 ns on
output setup and 0.216 ns on input hold at the slow corner, and 0.166 ns
on input hold at the fast corner (601, 329 and 322 port checks beyond the
clock uncertainty at the slow, typical and fast corner). Three causes were
found.

The layout databases of both levels hold a via resistance of 2 ohm a cut
for ``Via1`` to ``Via4``, which the flow writes from the platform's
estimate, where the kit's technology LEF gives 20 ohm. The extraction takes
the database's value, so every wire that climbs the stack was too fast.
Sign-off's own extraction of the top's final layout was compared net by
net with both SPEF files (a one-off script, not kept). On the nets of more
than 50 ohm it holds 2.40 times the resistance of the earlier SPEF in
total (5,616 nets) and 1.004 times that of the new one (11,532 nets, the
median ratio 1.004 as well). Its capacitance is 98.6% of both. The
partition's new SPEF agrees as closely (median ratio 1.004).

The same extraction was written for all three corners, so the views and
SPEF files of the corners were identical in their wires. Sign-off reads the
capacitance at 1.12 times at the slow corner and 0.88 times at the fast
one.

The partition's own views, which the top's view is written with, were
written on the same wires. The scan chains enter and leave the top through
the partitions, so ``scan_in`` and ``scan_out`` took that error twice. The
partition's ``cfg_ack`` clock-to-output arc at the slow corner, for
example, reads 2.004 ns in the flow's view and 2.213 ns on the new wires
(smallest slew and load).

The driving cells of the functional constraints were not a cause. Without
them the router writes the same view to within 5 ps. The views are now
written without them all the same.

Fix
---

``handoff_wires.tcl`` sets the cut layers to the kit's resistance, read
from the kit's technology LEF, extracts each final layout once and writes
each corner's capacitance into the SPEF file's unit. The partition's views
for the hand-off are rewritten on those wires (``handoff_partition.tcl``),
and the top's views are written with them, one router session a corner,
from the functional constraints without driving cells
(``handoff_timing.tcl``).

.. list-table:: Worst optimism of the top's view over all ports (model slack less flat slack, ns)
   :header-rows: 1

   * - Views
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - earlier hand-off views
     - +0.420
     - +0.216
     - +0.251
     - +0.178
     - +0.160
     - +0.166
   * - kit's via resistance, capacitance as extracted
     - +0.251
     - +0.130
     - not run
     - not run
     - +0.052
     - +0.096
   * - and the corner's capacitance
     - +0.026
     - +0.105
     - +0.013
     - +0.085
     - +0.013
     - +0.074
   * - and the partition's views on the same wires (present views)
     - +0.013
     - +0.039
     - +0.013
     - +0.022
     - +0.013
     - +0.009
   * - limit (clock uncertainty)
     - 0.2
     - 0.05
     - 0.2
     - 0.05
     - 0.2
     - 0.05

The earlier worst cases were ``scan_out[1]`` setup at the slow corner and
``sample_tdata[127]`` hold at the fast corner. In the present views the
worst are ``apb_paddr[13]`` setup (+0.013 ns) and ``scan_in[15]`` hold
(+0.039 ns at the slow corner). The intermediate rows were one-off sessions
with the same comparison and are not kept as targets.

The comparison reads the functional mode's stand-alone constraints with a
0.1 ns transition at every input. Bounds keep the clock latency and the
asynchronous inputs are clocked by both clocks, since the view holds the
latency inside its arcs. ``make check-model`` passes::

    model slow port arcs: worst optimism setup +0.013 ns (limit 0.2), hold +0.039 ns (limit 0.05): passed
    model typ port arcs: worst optimism setup +0.013 ns (limit 0.2), hold +0.022 ns (limit 0.05): passed
    model fast port arcs: worst optimism setup +0.013 ns (limit 0.2), hold +0.009 ns (limit 0.05): passed

With the board's ``sg13g2_buf_4`` on every input instead, which the check
reports without a limit, input hold reads up to 0.105 ns optimistic at the
slow corner (``scan_in[15]``) and 0.048 ns at the fast one
(``apb_pwdata[0]``). The driver's delay is computed on the pin's whole
capacitance in the view (up to 0.40 pF on ``scan_in``) and behind the
wire's resistance in the flat netlist. The integration notes give that
margin. The cause, the port buffers standing far from their pins, was
later fixed, and ``make check-model`` now holds this reading to the same
limit (run record Port buffers at the pins). ``make check-model-bad`` feeds the slow comparison the fast view
and fails with 625 port checks, up to 3.670 ns on setup and 1.864 ns on
hold.

Stand-alone constraints
-----------------------

The constraints of each mode and corner were written with the reference
arrival as numbers and read back on the final database. Inputs time alike
to 0.1 ps. Outputs are tighter by up to the spread of early and late
arrival, as intended::

    resolved func slow: 1224 port checks, inputs within 0.0001 ns, outputs up to 0.548 ns tighter
    resolved func fast: 1224 port checks, inputs within 0.0001 ns, outputs up to 0.224 ns tighter
    resolved scan_shift slow: 1226 port checks, inputs within 0.0001 ns, outputs up to 0.519 ns tighter

The reference registers are the router's choice. Their mean arrival is
within 32 ps of the one that sign-off's run of ``dd990cf`` reports at every
corner (3.898 against 3.866 ns for ``core_clk`` at the slow corner). In
OpenSTA, with the kit's libraries and the hand-off views alone, every file
reads without a message:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup, hold (ns)
     - Typical setup, hold (ns)
     - Fast setup, hold (ns)
   * - ``func`` and ``mbist``
     - -0.050, +0.219
     - +1.360, +0.134
     - +1.961, +0.058
   * - ``scan_shift``
     - +20.448, +0.219
     - +23.961, +0.134
     - +25.871, +0.058

``make check-handoff-sdc-bad`` reads the project's own ``func`` constraints
that way and fails on ``set scan_budget 3.3`` and the two ``source``
commands.

Open
----

The slow setup miss of -0.050 ns is the path from ``u_partition_0``'s
``cfg_ack`` to ``u_core_bridge.response_rdata[9]``. The flat timing of both
netlists on the new wires reads the same path at -0.052 ns, with an
insertion delay of 4.402 ns and a skew of 0.645 ns (``flat_timing.tcl``
run by hand on these wires). ``make check-flat-timing`` reads +0.093 ns,
4.231 ns and 0.588 ns because its own extraction, like the partition's
views that the top's layout and sign-off read, takes the database's via
resistance. Those scripts are not changed here. The top's sign-off
(+0.305 ns) reads the partition through those views.

Not run or not checked: the comparison covers the functional mode, from
which the views are written. Hold of the three asynchronous inputs is not
compared, as the constraints drop it. The driver effect above is
reported, not fixed. The sign-off command was not rerun, and CI does not
run the new targets.
