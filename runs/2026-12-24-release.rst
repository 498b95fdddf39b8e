Release 1.0 runs
================

Clean-checkout run
------------------

``make signoff`` ran from a clean checkout of commit ``6a0358c`` (layout of
commit ``050374e``) in a new worktree with an empty build folder. The flow
rebuilt both levels and the hand-off views in 1,366 s, and the build's DEF
files are identical, byte for byte, to those of the working build. Both
levels then ran the sign-off command under the release bars, and the own
checks followed::

    === flow: passed in 1366 s
    === partition: passed in 844 s
    === top: bash -c signoff run signoff/flux_readout.toml --release ...
    FAIL  drc          3 of 4 items passed, 1888 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1860.72, 1381.59) in flux_readout
    SIGNOFF FAIL flux_readout (not signed off): 29 passed; failed: drc
    ...
    failed steps: top
    13 passed, 1 failed

Every own check passed: the model, the four-state run of the RTL and of the
final netlists, the floorplan and routed-result checks, the layout checks
(flat timing, die figures, flat drop, GDS cells), scan shift, MBIST at zero
delay and with the layout's delays at both corners, the hand-off model and
constraints, and equivalence.

.. list-table:: Sign-off figures of the clean-checkout run
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - verdict under the release bars
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF FAIL, 29 passed, ``drc`` failed on M2.j
   * - setup slack, slow corner (ns)
     - +0.223
     - +0.261
   * - hold slack (ns)
     - +0.058
     - +0.055
   * - static drop at peak-workload power
     - 0.31 % on VDD, 0.11 % on VSS at 118.44 mW
     - 0.82 % on VDD and VSS at 498.0 mW
   * - mutants, whole draw and control draw
     - 26 of 30, 17 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.57 %, 99.51 %
     - 99.74 % of lines, branches above 90 %

The ``lock`` check reads not applicable in a checkout outside the project
folder, since it compares the project with the locked limits beside it; in
the working folder it passes.

Metal2 density of the top
-------------------------

Cause. The kit's global minimum for Metal2 is 35 % of the die. The denser
partitions of the new outline hold 35.27 % Metal2 with their fill (38.25 %
on the larger die), and the top's own fill (squares of 2 um, 0.6 um apart
and from wires, 3 um from the blocks) gave the spine and channels about
27 %. The merged die read 33.98 % (36.54 % on the larger die). Sign-off
judged the top's DRC for the first time on the new outline in this run.

Fix. The top's fill now places squares of 4, 2 and then 1 um, 0.45 um apart
and from wires, and 2 um from the blocks. The partition is unchanged. The
first form of the fix (squares of 3 and 1 um, 0.6 um apart) raised the die
only to 34.65 %.

The top's release run on the new fill, in the working build at commit
``0f41b8d`` with the partition's release run of the same GDS::

    PASS  drc          3 of 3 items passed, 1804 s
    SIGNOFF PASS flux_readout: 31 passed; not applicable: frozen, rebuilt, faults

A clean-checkout ``make signoff`` of ``0f41b8d`` was not run before this
record was written, so it stays open.
