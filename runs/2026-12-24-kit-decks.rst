Kit decks beyond sign-off on the merged top
===========================================

Sign-off's antenna and DRC groups pass on both levels, and ``make drc-top``
runs the kit's main rules with density on the merged top. Two decks were
still unrun on the present layouts (commit ``dd990cf``, whose top GDS is
that of ``ccbaaf9``): a stricter reading of the kit's antenna deck and the
kit's extra rules.

Stricter antenna reading
------------------------

The kit's antenna deck passes a gate whose net reaches a diode on any
layer, so a gate inside a partition can pass while the only diode on its
net lies beyond the partition's edge and joins it on a higher metal than
the one that is charging. ``make antenna-strict-top`` rewrites four lines of
the kit's deck at run time so that a diode counts only at the layers that
already join it to the gate, and runs it on the merged, filled top GDS
(163 million polygons, six threads, 24 minutes)::

    markers: build/flux_readout/final/antenna/antenna.lyrdb: 31 rules read, 0 markers

Every gate meets the ratio limits in this reading too. The diodes that the
top's flow places beside each partition input and each gate that a
partition drives are the ones that count here.

Extra rules
-----------

``make drc-extra-top`` runs the kit's maximal deck, which holds the slit,
filler, latch-up and recommended rules that ``run_drc.py`` leaves out with
``--disable_extra_rules``. The deck runs on one core.

The run took 6,830 s on the merged, filled top GDS and flags two markers
of one rule::

    Rule M2.c1: 2 error(s)
    Number of DRC errors for maximum rule set: 2

    M2.c1      2   in RM_IHPSG13_2P_ROWDEC6:m90 2
        polygon: (9.51,5.14;9.51,5.33;9.7,5.33;9.7,5.14)
        polygon: (9.99,5.14;9.99,5.33;10.18,5.33;10.18,5.14)

M2.c1 asks for a Metal2 end-cap enclosure of 0.05 um round Via1. Both
markers are two Via1 cuts of the kit's own row decoder
(``RM_IHPSG13_2P_ROWDEC6``) in the two-port memory, at (3121.5, 2852.7)
and (3122.0, 2852.7) um in the die, inside the Q-sum memory of lane 1 in
``u_partition_3``. Every Metal2 and Via1 shape within 1 um of them
belongs to the memory's cells (its fill, inverter and via cells). No wire,
fill or cell of the design is there.

The same deck was then run on the kit's two-port memory GDS alone, once at
R0 and once with one copy in each of the eight orientations:

.. list-table::
   :header-rows: 1

   * - Input
     - M2.c1 markers
   * - kit memory GDS, R0
     - 0
   * - kit memory GDS, eight copies, one in each orientation
     - 7, at the same two cuts of ``RM_IHPSG13_2P_ROWDEC6`` in the rotated
       copies

The rule is thus read differently for the same cuts depending on how the
memory's cells stand in the hierarchy, and the markers come from the kit's
memory layout and the deck, not from the design. They stay open, like the
off-grid Metal1 pin corners that the main rules flag inside the same
memories, since the design may not change the kit's memory layout.

Not run
-------

The extra rules were not run on the partition alone, and neither deck is
part of the sign-off command or of CI, because of their run time.
