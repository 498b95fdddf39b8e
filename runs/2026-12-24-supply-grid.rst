Supply grid: the partitions' TopMetal1 pins and the two-tap nets
================================================================

The top's whole sign-off run of 2026-12-23 (commit 231ad00) failed its
static drop limit::

    fail drop/VDD: 1.6238 % (at most 1.1), 19.5 mV at u_partition_0 (938.12, 680.4)
    fail drop/VSS: 1.5278 % (at most 1.1), 18.3 mV at load_slew4733 (1970.7, 1629.48)

and the flat drop check, which adds the partitions' TopMetal1 leg, read
2.62 % on VDD and 2.44 % on VSS against 1.6 %.

Method
------

``make grid-trial-top`` (``flow/flux_readout/grid_trial.tcl``) feeds each
rail at its five taps, as sign-off does, and draws a fixed 113.6 mW in each
partition, the power of partition sign-off run 3. It takes seconds on a
floorplan or a routed database, against some minutes for sign-off's
analysis, which needs the workload. On the routed top of commit 231ad00 it
read 19.08 mV on VDD and 18.30 mV on VSS, where sign-off read 19.5 and
18.3 mV, so the trial ranks grids as sign-off would.

The trial's own current file showed the path. For the south row, VDD has
only the two south taps, which feed the strap of the band next to the far
edge, VSS the three. The current then climbs the partitions' TopMetal1
pins, which sign-off's analysis of the top takes as wires, to the straps
further in. In the north row the same holds for VSS. So the two-tap net of
each row was the worst, and the drop lay in the tap's stub, along its first
strap and along the 6 um pins.

Trials
------

Each row below is the trial's worst drop at the partitions on the
floorplan (no placed top cells), unless it says routed. The partition's
pins were widened for the trial by a copy of its LEF; the other changes
were made in a scratch copy of the top's grid scripts.

.. list-table:: Grid trials, 113.6 mW in each partition (mV, VDD and VSS)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as in commit 231ad00, routed
     - 19.08
     - 18.30
   * - as in commit 231ad00, floorplan
     - 18.99
     - 18.07
   * - tap stubs 60 um wide
     - 15.99
     - 15.31
   * - strap next to the far-edge band widened over the free gap (76 um)
     - 14.86
     - 14.27
   * - both
     - 12.70
     - 12.24
   * - partition pins 16 um, grid as before
     - 13.17
     - 12.53
   * - pins 16 um, widened strap
     - 9.81
     - 9.48
   * - pins 16 um, stubs 60 um
     - 10.15
     - 9.79
   * - pins 14 um, widened strap and stubs 60 um
     - 8.09
     - 7.87
   * - pins 16 um, two straps of 18.9 um in the gap, stubs ending on the first
     - 10.18
     - 9.62
   * - same, stubs across all three straps of their net (chosen)
     - 9.28
     - 8.97

The kit asks for slits in TopMetal2 wider than 30 um (``Slt.c``, in its
extra rules), so the 76 um strap and the 60 um stubs were not taken. The
gap takes two straps of 18.9 um instead, 5 um from each other and from the
neighbouring straps, and the stubs of 28 um cross them. The partition's
pins widen to 16 um after the grid builder, with the via stacks below them
unchanged, so the partition's cells and tracks stay as they were: its
cell area (824,286 um2 with decap) is the same, and its routed stage
timing moved by a few picoseconds through the wider metal above (func
setup at the slow corner +0.390 to +0.388 ns, hold at the fast corner
+0.072 ns before and after, the router's mbist reading -0.126 ns before and
after); its TopMetal1
density rose from 42.31 % to 57.58 %, under the kit's 70 %.

Results
-------

Both levels were rebuilt from commit 9430662, the top's clock balance
changed in commit 870f2d2 (see below), and the trial on the routed top
reads::

    VDD worst 9.43 mV (0.786 %)
    VSS worst 9.31 mV (0.776 %)

Sign-off's own drop analysis of the rebuilt top (``--only power,ir``, with
the partitions at their run-4 power of 113.72 mW) then read::

    pass drop/VDD: 0.899 % (at most 1.1), 10.8 mV at u_partition_1 (2793.32, 680.4)
    pass drop/VSS: 0.77917 % (at most 1.1), 9.35 mV at clkbuf_6_0_0_clock_east_registers_net (2042.16, 1470.03)

and ``make check-flat-ir``::

    VDD leg: 22 straps 16.00 um wide and up to 1270.52 um long, 75.8 mohm in parallel
    VSS leg: 23 straps 16.00 um wide and up to 1271.34 um long, 72.5 mohm in parallel
    net   scale      top  partition      leg    total    limit  (mV)
    VDD    1.00    10.80       1.33     3.98    16.11    19.20
    VDD    1.25    13.50       1.66     4.98    20.14    24.00
    VSS    1.00     9.35       0.79     3.81    13.95    19.20
    VSS    1.25    11.69       0.99     4.76    17.44    24.00
    flat ir: 0 misses

TopMetal2 now covers 59.70 % of the die (57.22 % before), against 70 %.

Clock balance
-------------

The rebuilt top first read a skew over both levels of 0.700 ns in flat
timing, at its limit of 0.7 ns. The capture memory's clock stood 0.383 ns
ahead of its collar, since its two nearest taps lay 0.175 ns apart and its
aim fell between them. Where no tap comes within 0.02 ns of an aim, the
balance now tries the best tap with each buffer size, and memories are
aimed 0.25 ns ahead, which routing turns into 0.304 and 0.318 ns. Flat
timing then read::

    ok    insertion delay 4.231 ns, at most 5.1
    ok    skew 0.588 ns, at most 0.7
    func       slow setup worst 0.093 ns, total 0.000 ns; hold worst 0.202 ns, total 0.000 ns
    func       fast setup worst 1.962 ns, total 0.000 ns; hold worst 0.045 ns, total 0.000 ns

Not checked here
----------------

The kit's DRC deck on the merged top is part of the whole sign-off runs,
which the sign-off record of 2026-12-24 gives. The slit rules of the kit's
extra rules were not run; every TopMetal2 shape of the top is 30 um wide or
less by construction.
