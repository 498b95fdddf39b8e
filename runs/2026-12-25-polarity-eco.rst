Trigger polarity ECO (release 1.1)
==================================

Release 1.1 adds ``TRIGGER.POLARITY`` to the partition as a metal-only ECO
on the routed partition of release 1.0 (``doc/eco.rst``). This record gives
the nets that were cut, the cells that now carry the function, the
router's report of the incremental route, the timing before and after, and
what failed on the way. The figures come from ``make eco-partition`` in a
build folder that holds release 1.0 as ``make`` rebuilds it, at commit
``ac6af2c`` of the ECO scripts, unless a line names another run.

Nets and cells
--------------

``find_nets.py`` read the released netlist (109,131 instances) and found
these nets by simulating their cones on 4,096 random patterns, then checked
the patched cones against the patched function:

.. list-table::
   :header-rows: 1

   * - Net
     - Found on
     - Change
   * - decision (``_39176_``, ``_78060_`` ``sg13g2_nor2_2``)
     - ``lane_fire`` cone, true form
     - its two loads (``_78061_/A1``, ``_78064_/A1``) are cut and moved to
       the flipped decision
   * - qualifier (``_39108_``, ``_77992_`` ``sg13g2_nand3_1``)
     - ``lane_fire`` cone, inverted
     - one load added (flip gate)
   * - write enable (``net6285``)
     - the enable of ``trigger_threshold``, true form, six copies found
     - one load added (hold mux select); ``net11208``, the nearest copy,
       already had eight loads
   * - write data (``u_partition_config.wdata_q[17]``)
     - register output
     - one load added
   * - read select (``_23962_``)
     - idle, named register, offset 0x04, read
     - one load added (read mask)
   * - read data term (``_24229_``, ``_63113_`` ``sg13g2_a221oi_1``)
     - data term of ``cfg_rdata[17]``, inverted
     - its load (``_63115_/A1``) is cut and moved to the read merge
   * - reset (``net11459``), scan enable (``net7841``), scan data
       (``net13167``)
     - nearest register with room under the fanout limit of 8
     - the polarity register joins them; ``trigger_enable``'s SCD moves
       to the polarity register's Q

The flip of the decision sits in ``_44242_``, an ``sg13g2_xor2_1`` of the
partition's own logic 13.2 um from the decision's gate and loads, whose
output had 1.067 ns of setup slack. Its own function (``_05355_`` XOR
``_05357_``) moved to the spare ``spare_75_8``. The cells that changed:

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Role
     - Distance from its anchor
   * - ``_44242_``
     - ``sg13g2_xor2_1``
     - decision XOR (P and qualifier)
     - 13.2 um
   * - ``spare_75_8``
     - ``sg13g2_xor2_1``
     - ``_44242_``'s own function
     - 56.2 um
   * - ``spare_75_4``
     - ``sg13g2_inv_4``
     - inverted polarity
     - 47.0 um
   * - ``spare_75_3``
     - ``sg13g2_nor2_2``
     - P and qualifier
     - 49.9 um
   * - ``spare_75_0``
     - ``sg13g2_sdfrbpq_1``
     - polarity register, in the chain ahead of ``trigger_enable``
     - 86.0 um
   * - ``spare_75_9``
     - ``sg13g2_mux2_2``
     - hold mux
     - 13.3 um
   * - ``spare_44_2``
     - ``sg13g2_nand2_2``
     - read mask
     - 77.0 um
   * - ``spare_44_6``
     - ``sg13g2_and2_2``
     - read merge
     - 68.4 um

Cluster 75 is the nearest to both the trigger decision and
``trigger_enable``, and cluster 44 the nearest to the read path, which
lies about 600 um from them. 23 nets were touched and 16 wires removed.

Incremental route
-----------------

From ``build/eco/flux_partition/final/eco.log``::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 5.
    Short                2      3
    ...
    [INFO DRT-0195] Start 5th optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 0 antenna violations.
    [WARNING DRT-9919] 14.4 um of wire of 2 nets could not keep their non-default rule away from pins and are written as taper.
    Total wire length = 2344371 um.
    Total number of vias = 380306.
    eco: antenna check after the route: 0 nets in violation
    eco: metal fill laid: 119964 shapes
    eco: cells after the change: 109131

The two nets with a non-default rule are nets of release 1.0 that the
stitch or the new loads touched. ``check_route.tcl`` on the final database
reads 0 rule markers, 0 antenna violations, a clean placement and no open
net.

Timing before and after
-----------------------

Worst slack of the partition's own timing report, extracted wires at
sign-off's capacitance scale:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - func, slow
     - +0.218
     - +0.232
     - +0.191
     - +0.191
   * - func, typ
     - +1.027
     - +1.077
     - +0.117
     - +0.117
   * - func, fast
     - +1.570
     - +1.548
     - +0.066
     - +0.067
   * - mbist, slow
     - +0.055
     - +0.055
     - +0.191
     - +0.191
   * - scan_shift, slow
     - +18.317
     - +18.317
     - +0.191
     - +0.191
   * - scan_shift, fast
     - +19.131
     - +19.132
     - +0.066
     - +0.067

The changed paths (``flow/flux_partition_eco/paths.tcl``, func):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slow setup, 1.0
     - Slow setup, 1.1
     - Fast hold, 1.0
     - Fast hold, 1.1
   * - ``lane_fire[0]``
     - +0.459
     - +0.171
     - +0.280
     - +0.280
   * - ``lane_fire[1]``
     - +0.467
     - +0.178
     - +0.315
     - +0.316
   * - ``cfg_rdata[17]``
     - +1.088
     - +0.806
     - +0.424
     - +0.424
   * - polarity register
     -
     - +1.157
     -
     - +0.340
   * - ``spare_75_8`` output (``_44242_``'s old path)
     - +1.067
     - +0.792
     -
     -

Sign-off and own checks
-----------------------

In the same build folder (figures in ``runs/signoff.csv``):

.. code-block:: text

   signoff run signoff/flux_partition_eco.toml --record
   SIGNOFF PASS flux_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.23288 hold_slack_ns=0.057929 power_mw=118.44

   signoff run signoff/flux_readout_eco.toml --record
   SIGNOFF PASS flux_readout_eco: 31 passed; not applicable: rebuilt, faults, record
   figures: ... setup_slack_ns=0.28015 hold_slack_ns=0.066726 power_mw=499.58

The partition's ``frozen`` check passed 7 of 7 items against the released
DEF (ports, pins, pin order, outline, placement, base layers, clock tree),
and its goals count 0 cells added, removed, moved and resized. The top's
``frozen`` check starts from the released top's netlist, because the
command refuses a start equal to the final layout (``frozen.start is the
final layout itself``), and the top keeps its released DEF.

Own checks on the top's netlist with the ECO partition in all four places:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-check-flat-timing``
     - setup +0.085 ns (slow), hold +0.031 ns (fast); release 1.0 +0.069
       and +0.031 ns
   * - ``make eco-check-flat-ir``
     - 1.44% and 1.24% at the workload's power, 1.80% and 1.55% at 1.25
       times
   * - ``make eco-check-die``, ``make eco-check-gds-cells``
     - pass; spares 2.15% of instances, clusters within 149.85 um
   * - ``make eco-handoff``
     - 28 files; LEF, model (worst setup +0.009 ns, hold +0.020 ns at the
       slow corner) and constraint checks pass; the partition's LEF is
       byte for byte that of release 1.0
   * - ``make eco-check-scan-shift``
     - pass; partition chain 2 stitched and measured at 1,470
   * - ``make eco-check-mbist-netlist``, ``eco-check-mbist-netlist-timed``,
       ``eco-check-four-state-netlist``
     - pass, the timed run at the fast and the slow corner
   * - ``make eco-check-polarity-timed``
     - the register and decision parts of the polarity run with the
       layout's delays pass at the fast and the slow corner (941 events,
       no timing row judged, 30 minutes of simulation a corner);
       ``make eco-check-polarity-timed-fault``, with the flip input tied
       low, fails with 340 errors, as it should
   * - ``make eco-check-polarity-timed ECO_BENCH_TEST=polarity``, each
       corner in a make of its own with its own ``ECO_GATECHECK``
     - the whole polarity run with the layout's delays, on the final ECO
       netlist, passes at the fast and the slow corner: 768 events
       generated and delivered, 2,707 to 2,710 flux words checked a
       partition, the write windows' 24 decisions a partition alike at
       both values, TRIGGER written in the clear walks after a core reset
       and after an MBIST run; no timing row judged outside reset
       (3,458 s and 3,394 s of simulation)
   * - ``make eco-equiv-partition``
     - the ECO synthesis and the ECO layout are equivalent to the patched
       RTL; the layout is equivalent to the synthesis register by
       register, with ``u_partition_config.trigger_polarity`` paired with
       ``spare_75_0``; ``make eco-equiv-partition-bad`` (an OR in place of
       the flipping exclusive OR ``_44242_``) fails with that cell as the
       suspect

Spares left
-----------

``spare_reach.py`` on the final DEF, distance to each spare's origin on a
2 um grid over the core:

.. code-block:: text

   sg13g2_and2_2      104 placed,  1 used, 103 free, farthest point 173.6 um from a free one (release 1.0: 159.0 um)
   sg13g2_inv_4       104 placed,  1 used, 103 free, farthest point 158.9 um from a free one (release 1.0: 158.9 um)
   sg13g2_mux2_2      104 placed,  1 used, 103 free, farthest point 159.0 um from a free one (release 1.0: 159.0 um)
   sg13g2_nand2_2     104 placed,  1 used, 103 free, farthest point 173.4 um from a free one (release 1.0: 158.7 um)
   sg13g2_nor2_2      104 placed,  1 used, 103 free, farthest point 159.0 um from a free one (release 1.0: 159.0 um)
   sg13g2_sdfrbpq_1   104 placed,  1 used, 103 free, farthest point 156.9 um from a free one (release 1.0: 156.9 um)
   sg13g2_xor2_1      104 placed,  1 used, 103 free, farthest point 158.8 um from a free one (release 1.0: 158.8 um)

The four other kinds are all free. The rule of the specification is a spare
within 150 um of every point, which the clusters meet (149.85 um to the
nearest cluster, ``make check-die``); no single kind met it in release 1.0
either, and the two kinds taken from cluster 44 now leave a point 173 um
from their nearest free copy.

What failed on the way
----------------------

* The first plan put a spare exclusive OR on the slope compare, 70 um from
  the compare's gate. Routed, it missed setup on ``lane_fire[0]`` by
  0.155 ns, and the top's flat timing failed on the same path in all four
  partitions. Ten more forms with the flip in the spare cluster, with
  wider spacing on the long nets, missed by 3 to 255 ps (``doc/eco.rst``,
  Timing). The flip now sits in an exclusive OR of the partition's own
  logic beside the decision's loads.
* A reading of the plan found the polarity register outside the chains,
  which would have left it unknown in capture. It is now stitched ahead of
  ``trigger_enable``, and that chain is one register longer.
* The first trial sign-off of the ECO partition failed ``electrical`` on
  one pin (``rebuffer11208/Y``, fanout 9 against 8): the hold mux had
  joined a copy of the write enable that already drove eight loads. Its
  ``frozen`` check also refused the exceptions for the spares, which match
  no change. Both are fixed (commit ``ac6af2c``).
