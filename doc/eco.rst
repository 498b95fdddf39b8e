Release 1.1: trigger polarity ECO
=================================

Release 1.1 adds ``TRIGGER.POLARITY`` (bit 17 of partition offset 0x04,
reset 0) to every partition, so that the slope trigger can catch pulses
that fall in flux. It is built as a metal-only ECO on the routed partition
of release 1.0. The change is made from the spare cells that the partition
already holds, and no cell is added, removed, moved or resized. The top is
not laid out again: it takes the new partition's GDS, abstract and timing
views in all four places.

Release 1.1 is built at commit ``18224e4``. From release 1.2 on, the RTL,
the bench and the model carry the change, and both levels are laid out
from them. The files of this ECO stay in the tree for that commit and are
run by neither ``make`` nor CI: the patches in ``eco/``, the ECO stage in
``flow/flux_partition_eco/``, the make includes ``scripts/eco.mk``,
``scripts/eco_top.mk``, ``tests/eco_gate_checks.mk`` and
``tools/eco_equivalence.mk``, and the configurations
``signoff/flux_partition_eco.toml`` and ``signoff/flux_readout_eco.toml``.
The targets named below are those of commit ``18224e4``.

Function
--------

At ``POLARITY`` = 0 the partition behaves exactly as release 1.0. At 1 the
trigger fires where the slope sext16(U - h1) is below ``TRIGGER.THRESHOLD``,
strictly. The enable, the four-sample rule, the baseline, the record fit,
the energy and the arrival time are unchanged (Slope trigger in the
specification, Partition registers in the interface document). The RTL
change is one register in ``partition_config`` and an exclusive OR on the
compare in ``trigger_fit``:

.. code-block:: systemverilog

   assign slope_above = $signed(slope) >= $signed(trigger_threshold);
   assign fire = trigger_enable && !decide_trigger[15]
              && decide_trigger[14:12] >= 3'd4
              && (slope_above ^ trigger_polarity);

The sources of release 1.0 stayed as they were. The RTL, bench and model
changes are patches in ``eco/``, and ``make eco-source`` applies them to a
copy under ``build/eco/src/``.

Gate-level patch
----------------

The patch is taken from the routed netlist of release 1.0. The nets are
found by their function, not by name, because synthesis and repair name
them freely. ``flow/flux_partition_eco/find_nets.py`` simulates the input
cones of the ``lane_fire`` registers, of ``trigger_enable`` and of read data
bits 16 and 17 with random register values, and picks the nets whose values
equal the reference functions below. It then simulates the patched cones
against the patched function before it writes the plan.

.. list-table:: Nets that the patch uses
   :header-rows: 1

   * - Net
     - Function
   * - decision
     - the trigger decision of release 1.0 (enable, four samples seen, no
       open record and the slope compare), in the cone of ``lane_fire``
   * - qualifier
     - enable, four samples seen and no open record, or its inverse
   * - write enable
     - a write of ``TRIGGER`` being accepted (the enable of
       ``trigger_threshold`` and ``trigger_enable``)
   * - write data
     - ``wdata_q[17]``, the held write data
   * - read select
     - the state machine idle, a named register at offset 0x04 and a read,
       which selects ``TRIGGER`` into the read data
   * - read data term
     - the data term of ``cfg_rdata[17]``, or its inverse, which the flop
       loads whenever it loads; it is 0 on a read of ``TRIGGER``
   * - reset
     - the reset of the nearest ``partition_config`` register

With the qualifier Q and the compare C, the decision is Q and C, and the
new decision is Q and (C XOR P) = decision XOR (P and Q). The flip P and Q
is early, but the decision settles last in the partition's trigger unit,
and the nearest spare cluster lies about 70 um from the decision's gate and
loads. Every form that took the decision to the spares and back missed
setup (Timing, below). So the exclusive OR sits beside the decision's
loads: the nearest ``sg13g2_xor2_1`` of the partition's own logic there
with a single load and at least 0.8 ns of setup slack at its output (the
host) takes the flip, and its own function moves to a spare exclusive OR.
The host keeps its place and size, so only its connections change. Seven
spare cells carry the new function:

.. list-table:: Cells of the patch
   :header-rows: 1

   * - Role
     - Cell
     - Connections
   * - decision flip
     - the host (``sg13g2_xor2_1``)
     - A on the decision, B on the flip, X to the decision's loads
   * - relocated exclusive OR
     - spare ``sg13g2_xor2_1``
     - the host's own inputs and output
   * - polarity inverter
     - spare ``sg13g2_inv_4``
     - ``trigger_polarity`` in
   * - flip gate
     - spare ``sg13g2_nor2_2``
     - the inverted polarity and the inverted qualifier, giving P and Q
   * - polarity register
     - spare ``sg13g2_sdfrbpq_1``
     - D from the hold mux, Q is ``trigger_polarity``, RESET_B on the reset
       of the nearest partition register, CLK on the core clock tree as
       placed, SCE and SCD in the scan chain ahead of ``trigger_enable``
   * - hold mux
     - spare ``sg13g2_mux2_2``
     - S on the write enable, A1 on the write data, A0 on the register's Q
       (A0 and A1 swap where the nearest copy of the enable is inverted)
   * - read mask
     - spare ``sg13g2_nand2_2``
     - ``trigger_polarity`` and the read select
   * - read merge
     - spare ``sg13g2_and2_2``
     - the inverted read data term and the read mask, to the term's loads

Where the qualifier is found in true form, the flip gate is an
``sg13g2_and2_2`` on the polarity itself. Where the data term is found in
true form, the mask is an ``sg13g2_and2_2`` and the merge an
``sg13g2_or2_2``. Each spare is the nearest free spare of its kind: the
relocated exclusive OR and the flip cells to the host, the register to
``trigger_enable``, the hold mux to the register, and the read cells to the
load of the data term. A spare is free while its output drives nothing.

The spare register is clocked from a leaf of the ungated core clock tree,
as is ``partition_config``, so the polarity register is written in the same
cycle as ``trigger_threshold`` and ``trigger_enable``. It resets with them,
so a core reset clears ``POLARITY``. MBIST leaves the register alone, as it
leaves the other partition registers.

Scan
----

The polarity register is stitched into the partition's chain ahead of
``trigger_enable``: its SCE takes that flop's scan enable, its SCD that
flop's scan input, and its Q drives that flop's SCD. The chain grows by one
register, and the ECO writes the new chain listing. Because the chain
lengths change, the scan patterns of release 1.0 do not apply to release
1.1 and must be generated again. The register is loaded and observed by
scan like every other register, so the new logic is tested by scan as the
rest of the partition is.

Verification
------------

The patched bench (``eco/bench.patch``) follows ``POLARITY`` in its own
model and adds a polarity run. The sign-off command takes at most twelve
runs a bench, so the run is joined to the review run as
``+test=review,polarity``, and the bench runs the tests of such a list one
after another, each after both resets. The polarity run checks:

* falling pulses caught at ``POLARITY`` = 1 and missed at 0, and rising
  pulses missed at 1 and caught at 0;
* the boundary: a slope equal to ``THRESHOLD`` fires at 0 and not at 1, and
  ``THRESHOLD`` - 1 fires at 1 and not at 0, at thresholds of +400 and -400;
* the read-back of bit 17, its reset value after a core reset, and every
  other register unchanged by writes of ``TRIGGER``;
* changes of ``POLARITY`` between walks with 512 records open, in the middle
  of a walk, and in the clear walks after a core reset and after an MBIST
  run. A decision made while the write is in flight is avoided by
  choosing channels whose records are open there.

Each scenario counts the lanes that opened a record and fails the run if
the count differs from the plan, so a run cannot pass without the case
happening. The run fails on the release 1.0 RTL and on four more broken
designs (firing at a slope equal to the threshold at polarity 1, no reset
of ``POLARITY``, the polarity taken only at the start of a walk, and bit 17
missing from the read data). The sign-off configurations of release 1.1
run the patched bench on the patched RTL and, in gatesim, on the ECO
netlist. ``make eco-check-polarity-timed`` runs the polarity run on the
netlists of both levels with the layout's delays, as the MBIST netlist run
does.

Spare rule
----------

The partition holds 104 spare clusters of eleven cells each, and every
point of the core lies within 150 um of a cluster. The ECO takes seven
cells from two clusters, which keep their other cells, so the rule on
spare gates still holds. The run record gives, for each kind that the ECO
used, the cells used and left, and the farthest point of the core from a
free spare of that kind.

Layout
------

``flow/flux_partition_eco/polarity.tcl`` runs on the final database of
release 1.0. It reads the released wires at the slow corner to choose the host,
removes the metal fill, reconnects the spare pins, the host and the cut
nets, removes the wires of every net whose pins changed, routes those nets
again (global route in incremental
mode, then detailed route on Metal2 to Metal5) and fills the metal again. Cells, filler and decap cells and the
clock tree keep their places, and the base layers do not change.

Timing
------

In release 1.0 the trigger decision is the partition's slowest trigger
path: the slope compare settles about 6.6 ns after the clock, and the path
into ``lane_fire`` has 0.46 ns of slack at the slow corner. Each form
below was routed and timed at the slow corner with the partition's own
timing script. The figure is the setup slack into ``lane_fire[0]``.

.. list-table:: Forms of the decision patch
   :header-rows: 1

   * - Form
     - Setup slack
   * - spare exclusive OR on the compare, ahead of the decision's gate
     - -0.155 ns
   * - spare exclusive OR on the decision, behind its gate
     - -0.140 ns
   * - spare mux selected by the decision, between the flip and its
       inverse
     - -0.061 ns
   * - spare mux selected by the flip, with the decision inverted in a
       spare
     - -0.129 ns
   * - spare mux selected by the decision, both long nets at three times
       the spacing
     - -0.037 ns
   * - the same at six times the spacing
     - -0.022 ns
   * - spare mux selected by the compare, the decision's gate left out
     - -0.088 ns
   * - six times the spacing, and twice the spacing on the two nets of the
       compare's cone of the widest span
     - -0.003 ns
   * - the same on six nets
     - -0.020 ns
   * - the same on twelve nets
     - -0.255 ns (detours on the rerouted nets)
   * - six times the spacing on every net of the compare's cone over 60 um
     - -1.227 ns (a detour of 0.30 pF on one net)
   * - host exclusive OR beside the loads, its function moved to a spare
       (the script's form)
     - +0.172 ns

Every form that takes the decision to a spare misses by the two wires of
about 70 um each. Spacing more nets moves the figure by the router's
detours as much as by the lower coupling. The host form keeps the decision
local and meets setup, and the host's own path keeps about half of its
1.07 ns of slack. The run record gives the sign-off figures.
