Closure on the new die: partition loads and flat skew
=====================================================

On the layout of commit ``1b431f1`` two targets stayed open: the
partition's sign-off run failed one capacitance item, and the flat skew
read 0.778 ns against 0.7 ns. This record gives the runs that closed them,
each with the report lines, the cause, the fix and the figures before and
after. The runs below were taken in a build folder kept from run to run;
the closing figures come from the clean-checkout run named in the README.

Partition load on the extracted wires
-------------------------------------

Sign-off, partition, on the ``1b431f1`` layout::

    max_cap10268/X                        300.000000  314.800476  -14.800471 (VIOLATED)

(the same at the slow corner in every mode; 282.1 fF at the typical
corner, where sign-off keeps the extracted capacitance as it is).

Cause. ``max_cap10268`` is a ``sg13g2_buf_1`` that repair at global route
put on a scan net, from a flop at (239.0, 544.3) um to the scan input of a
flop 314 um north. The global route met the flow's 20 % capacitance margin,
but the detailed route took the net round a crowded region: its routed
wire is 1,898 um long. No step of the flow read the loads on extracted
wires at sign-off's scale of 1.12 times the capacitance at the slow corner.

Fix. A scripted ECO stage between detailed routing and fill
(``flow/flux_partition/eco.tcl``) extracts the routed partition, reads the
wires at 1.12 / 0.9 times their capacitance, so that every load keeps 10 %
under its limit at sign-off's scale, sizes up each driver above that, legalises
the sized cells alone with every other cell locked, and routes the touched
nets again. Its log on this layout::

    eco: worst setup slack 0.140 ns, hold 0.211 ns at the slow corner before the change
    eco: 7 drivers above 90 % of their capacitance limit at the slow corner
    eco: max_cap10268 sg13g2_buf_1 -> sg13g2_buf_2, 312.3 fF at the slow corner against 300 fF
    eco: rebuffer5405 sg13g2_buf_1 -> sg13g2_buf_2, 298.8 fF at the slow corner against 300 fF
    ...
    eco: 0 drivers above 90 % of their limit after the change
    eco: 0 drivers above their capacitance limit at sign-off's scale after the change
    eco: worst setup slack 0.140 ns, hold 0.211 ns at the slow corner

The detailed route of the touched nets ended with 0 violations and 0
antenna faults. The whole stage takes about 10 s.

The partition's whole sign-off run on the new layout (commit ``7238f3e``,
``-j 6``) then failed only because the pending row had nothing left to
cover::

    FAIL  electrical   28 of 29 items passed, 394 s
            fail pending/capacitance/*: nothing fails under the pending row flux_partition:electrical:capacitance/*: remove the row
    SIGNOFF FAIL flux_partition (not signed off): 28 passed; failed: electrical

with setup +0.223 ns, hold +0.058 ns and 118.44 mW. The row was removed, so
``signoff/pending`` is empty.

Flat skew
---------

Flat timing, slow corner, ``func``, on the ``1b431f1`` layout::

    FAIL  skew 0.778 ns, at most 0.7
    top flops                2072    4.189    4.237    4.585
    earliest pin u_partition_3/u_ramp_accumulator_0.u_sums_q.u_macro/A_CLK at 3.807 ns, latest u_sample_ingress.out_tvalid[1]$_DFF_PP0_/CLK at 4.5855 ns

The partitions' memories lead their registers by about 0.3 ns by design,
so the top's registers must come no later than about 4.5 ns. Each trial
below was judged by flat timing of the routed top (before fill) with the
partition's final netlist and wires, in a few seconds a corner.

.. list-table:: Trials
   :header-rows: 1

   * - Trial (commit of the change)
     - What the paths and the layout showed
     - Skew (ns)
     - Latest pin, ns
   * - 1: non-default rule on the tree's roots only
     - With the partitions' models over most of the core, the tree builder
       ruled every level at double width and spacing. The west register
       tree's branch under ``clkbuf_7_6_0`` (a ``sg13g2_buf_8``) routed
       1,085 um for two loads 150 um apart: it ran round the capture
       memory, which stands in the spine from x 894.7 to 1679.2 um. The
       cluster held registers north and south of the memory.
     - 0.763
     - 4.564, ``u_sample_ingress``, same cause: ``clkbuf_leaf_52`` routed
       893 um for loads on both sides of the memory
   * - 2: a register tree for each of the spine's north and south strips,
       parted at a memory's middle, brought to one arrival
     - Strips now within 3.92 to 4.00 ns on the extracted wires. The
       capture unit's clock gate, hung on a tap 861 um away across the
       capture memory, had its 201 registers 0.27 ns after the trees.
     - 0.700 (at the limit)
     - 4.502, capture collar's ``check_pending``
   * - 3: taps within 450 um first
     - Judged at the tree: no tap within reach gave the gate's aim, the
       nearest late tap missed by +0.513 ns.
     - not timed
     - (capture gate 0.51 ns late in the tree's own estimate)
   * - 4: an early tap padded with delay cells, weighed at a quarter of a
       late miss
     - The capture gate took the trunk and two ``sg13g2_dlygate4sd2_1``;
       routed, its tree still came 0.27 ns after the strips: a chain of
       weak cells (``sg13g2_slgcp_1``, then an ``sg13g2_inv_2``) over
       190 um wires, which the estimate at the tree prices too low. The
       MBIST gate stayed on a late tap (+0.2 ns).
     - 0.719
     - 4.532, capture collar
   * - 5: after detailed routing, a late gate drops pad cells on the
       extracted wires
     - The capture gate dropped one pad and met the strips (-0.013 ns),
       but the capture memory hangs behind the gate and came 0.24 ns
       earlier, the earliest pin of the die; the MBIST gate's registers
       (+0.199 ns) were then the latest.
     - 0.780
     - 4.439, ``u_mbist_controller``
   * - 6: the memory behind a trimmed gate takes the dropped pad back; an
       early miss weighs 0.15 of a late one
     - The MBIST gate took the trunk with three pad cells; after routing
       both gates sat within 0.03 ns of the strips. Top registers span
       4.163 to 4.221 ns.
     - **0.575**
     - 4.375, a partition flop

Flat timing of trial 6 (commit ``050374e``)::

    func       slow setup worst 0.069 ns, total 0.000 ns; hold worst 0.158 ns, total 0.000 ns
    ok    insertion delay 4.375 ns, at most 5.1
    ok    skew 0.575 ns, at most 0.7
    partition flops         23916    4.214    4.287    4.375
    partition memories         48    3.800    3.971    4.082
    top flops                2072    4.163    4.193    4.221
    top memories                2    3.888    3.924    3.960
    func       fast setup worst 1.943 ns, total 0.000 ns; hold worst 0.042 ns, total 0.000 ns

The flat setup slack stays at +0.069 ns, on a path inside the partitions'
ports that the top's clock does not move. Router's own timing of the top
after the change: setup +0.165 ns, hold +0.042 ns (fast).
