Partition outline at 62 % in the sign-off reading
=================================================

The outline of 1670 x 1190 um was sized with the cells over the core area
that the memories leave free. Sign-off counts the memories with the cells
over the whole core, and in that reading the current netlist started at
73.4 %. The RTL now has a reset synchronizer (``u_reset_sync``), so the
partition was synthesized again (``make synth-partition``)::

    Note: [FLOW-040] 44771 cells, 5875 of them registers, area 1328198.6; the clock of 6.67 ns is met with 0.09 ns to spare

With every flop counted as its scan twin the standard cells take
745,781 um2 and the memories 667,694 um2, so 62 % needs a core of
2,279,799 um2. Keeping the top's die at 1.3 : 1 gives a core of 3,740 sites
by 336 rows (1795.20 x 1270.08 um) in a die of 1815.36 x 1292.76 um. The
CORDIC band grew from 430 to 490 um, so that both bands still start at the
same utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1670 x 1190 um
     - 1815.36 x 1292.76 um
   * - starting utilization, sign-off reading
     - 73.4 %
     - 62.0 % (61.6 % on the placed DEF, 62.5 % with the spares)
   * - placed WNS, slow corner, ``func``
     - -0.145 ns (earlier RTL)
     - +0.099 ns, +0.084 ns with the chains and spares
   * - placed TNS
     - -1.04 ns
     - 0
   * - hold WNS, ideal clocks
     - -0.643 ns
     - -0.617 ns

The reset paths no longer bind: the tree starts from the synchronizer's
last stage, and the worst recovery check met by 0.39 ns. The worst placed
paths all lie in ``lane_1.u_phase_cordic``, from ``positive[5]`` to
``stage[6][*]``::

    Startpoint: lane_1.u_phase_cordic.positive[5]$_DFF_PP0_
    Endpoint: lane_1.u_phase_cordic.stage[6][34]$_DFF_PP0_
    ... 31 cells ...
                                         0.099   slack (MET)

The phase CORDIC runs two iterations in each pipeline stage, as the
specification asks, so this path holds two 20-bit add-or-subtract steps in
series, the second selected by the sign from the first. The RTL sets it;
the layout meets it. Once every step of the router timed as sign-off does
(see the routing record), the placement read +0.195 ns, and its worst path
became the read of ``lane_1.u_ramp_accumulator.u_sums_q.u_macro`` into its
collar, before the tree clocks that memory early.

Not checked here: ``scripts/check_floorplan.py`` as a whole, which needs the
top's placed DEF. Its partition checks were run on their own and passed.
