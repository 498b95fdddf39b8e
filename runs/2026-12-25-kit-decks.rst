Kit decks beyond sign-off on the final top
==========================================

The kit's decks that sign-off does not run were run again on the merged,
filled top GDS of the release layout (commit ``7b47413``; release commit
``ea745c5``), in the build folder kept from run to run, two threads each,
the three side by side. That GDS is the one that the clean-checkout
``make signoff`` of ``ea745c5`` rebuilt: the two files are the same record
for record apart from the GDS libraries' and cells' dates, and the final
DEFs are identical. The earlier runs are in the run record Kit decks beyond
sign-off on the merged top.

Stricter antenna reading
------------------------

``make antenna-strict-top`` (22 minutes)::

    markers: build/flux_readout/final/antenna/antenna.lyrdb: 31 rules read, 0 markers

Main rules with density
-----------------------

``make drc-top``, the kit's main rules and the density table with the extra
rules left out (4,747 s)::

    Violated rules are : {'metal1_pin_Offgrid'}

The 10,240 ``metal1_pin_Offgrid`` markers are as many as in the earlier
runs of the deck, where they were found on the off-grid Metal1 pin shapes
of the kit's memory GDS (run record Top routing); their places were not
read again here. The density table gives
Metal2 35.37 % of the die (at least 35 %) and TopMetal2 56.81 %.

Extra rules
-----------

``make drc-extra-top``, the kit's maximal deck (7,305 s)::

    markers: build/flux_readout/final/extra/extra.lyrdb: 272 rules read, 6 markers
      M2.c1                                 6   in RM_IHPSG13_2P_ROWDEC6:r180 2, RM_IHPSG13_2P_ROWDEC6:m0 2, RM_IHPSG13_2P_ROWDEC6:m90 2

Every marker is one of the same two Via1 cuts of the kit's row decoder
``RM_IHPSG13_2P_ROWDEC6``, at (9.51, 5.14) and (9.99, 5.14) um in the
cell, which the deck reports in three of the cell's variants in the
hierarchy (``r180``, ``m0`` and ``m90``). The earlier run, on the
partition layout of ``dd990cf``, reported the same two cuts in one
variant; the same deck flags them in rotated copies of the kit's two-port
memory GDS alone (run record Kit decks beyond sign-off on the merged top).
The markers come from the kit's memory layout and the deck, not from a
shape of the design, and stay open, since the design may not change the
kit's memory layout.

Not run
-------

Neither deck ran on the partition's GDS alone, and neither is part of the
sign-off command or of CI, because of their run time.
