Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - partition, first placement, reset pin west
     - detailed placement
     - -2.570
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - partition, reset pin beside the clock
     - detailed placement
     - -0.408
     - -5.392
     - -0.642 (ideal clocks)
     - not run
     - not run
     - not recorded
   * - partition, reset budget 2.5 ns
     - detailed placement, trial global route
     - +0.092 (-11.8 at global route)
     - 0.000
     - -0.642 (ideal clocks)
     - 5,219 tracks
     - not run
     - not recorded
   * - partition, pocket blocked, lower reserve
     - detailed placement, trial global route
     - -0.145 (+0.108 at global route)
     - -1.038 (0.000 at global route)
     - -0.643 (ideal clocks)
     - 724 edges over adjusted capacity, none without free tracks
     - not run
     - 779,602 (61.9 %)
   * - partition, outline 1815 x 1293 um, reset synchronizer
     - detailed placement
     - +0.099
     - 0.000
     - -0.617 (ideal clocks)
     - not run
     - not run
     - 783,795 (62.0 % with the memories)
   * - partition, four chains and 104 spare clusters
     - detailed placement
     - +0.084
     - 0.000
     - -0.600 (ideal clocks)
     - not run
     - not run
     - 805,162
   * - partition, tree with early memory clocks, routes, fill
     - GDS and views
     - +0.443 (sign-off), +0.393 (router, with fill), spare flops unclocked
     - 0.000
     - +0.076 (sign-off, fast)
     - 2 edges over adjusted capacity, none without free tracks
     - 0 router markers, density clean
     - 827,967 (65.6 % with the memories)
   * - partition, spare flops on the tree
     - GDS and views
     - +0.022 (sign-off)
     - 0.000
     - +0.052 (sign-off, fast)
     - none
     - 0 router markers, density clean, one capacitance failure
     - 831,345
   * - partition, repair margins, scan input buffers, memories hung again
     - GDS and views, sign-off layout, timing and deck groups
     - +0.504 (sign-off)
     - 0.000
     - +0.090 (sign-off, fast)
     - none
     - 0 (kit deck), density clean
     - 827,836 (65.6 % with the memories)
   * - partition, clean rebuild from commit 1ed0bc7 (landing checks)
     - GDS and views
     - +0.319 func, -0.074 mbist (router, slow)
     - -0.092 mbist
     - +0.044 (router, fast)
     - not recorded
     - 0 router markers, 0 antenna faults
     - not recorded
   * - top, views 1670 x 1190, southwest strips open
     - detailed placement
     - +0.249
     - 0.000
     - -0.549 (ideal clocks)
     - not run
     - not run
     - not recorded
   * - top, views 1815.36 x 1292.76, clock trunk and tree, routed (commit 1ed0bc7, clean rebuild)
     - detailed route
     - +0.157 func (router, slow)
     - 0.000
     - +0.044 (router, fast)
     - not recorded
     - 0 router markers, 0 antenna faults
     - not recorded
   * - top, own clock trunk, spine 219.24 um
     - global route
     - not run
     - not run
     - not run
     - 68,213 tracks, failed
     - not run
     - not recorded
   * - top, spine 321.30 um, capture memory mid-spine, channels cleared (commit 9716ffd, clean rebuild)
     - detailed route, merged and filled GDS
     - +0.240 func (router, slow, extracted)
     - 0.000
     - +0.035 (router, fast)
     - 4 tracks (1 after repair)
     - 0 router markers, 0 antenna faults; kit deck TM2.d, TM2Fil.c, metal1_pin_Offgrid
     - 254,680
   * - partition, TopMetal2 bands left free, spares within 150 um measured exactly (sign-off run 3, commit a52aefa)
     - GDS and views, whole sign-off run
     - +0.434 (sign-off)
     - 0.000
     - +0.054 (sign-off, fast)
     - not recorded
     - 0 router markers, sign-off DRC and density clean
     - 824,400
   * - top, banded TopMetal2 straps, 28 um tap stubs, on the rebuilt partition
     - detailed route, merged and filled GDS
     - +0.271 func (router, slow, extracted), +0.155 flat
     - 0.000
     - +0.034 (router, fast), +0.032 flat
     - 2 tracks on 2 gcell edges, none short of tracks
     - 0 router markers, 0 antenna faults
     - 261,239 (top cells in the final DEF)
   * - partition, TopMetal1 pins widened to 16 um (sign-off run 4, commit 9430662)
     - GDS and views, whole sign-off run
     - +0.420 (sign-off)
     - 0.000
     - +0.057 (sign-off, fast)
     - not recorded
     - 0 router markers, sign-off DRC and density clean
     - 824,400
   * - top, gap straps and new clock balance, on partition run 4 (sign-off, commit ccbaaf9)
     - detailed route, merged and filled GDS, whole sign-off run
     - +0.219 func (router, slow, extracted), +0.093 flat, +0.305 sign-off
     - 0.000
     - +0.046 (router, fast), +0.045 flat, +0.072 sign-off
     - 0 (global route)
     - 0 router markers, 0 antenna faults, sign-off DRC clean
     - 251,632 (top cells in the final DEF)
   * - both levels, bench with the second MBIST run, on the same layouts (sign-off, commit dd990cf)
     - whole sign-off run on each level
     - partition +0.420, top +0.305 (sign-off)
     - 0.000
     - partition +0.057, top +0.072 (sign-off, fast)
     - not recorded
     - sign-off DRC clean on both levels
     - 824,400 and 251,632
   * - partition 1815.36 x 1186.92 um, repair in mbist, kit's via resistance (commit 1b431f1)
     - final GDS, views, whole sign-off run
     - +0.218 func, +0.055 mbist (router, slow, extracted), +0.225 sign-off
     - 0.000
     - +0.070 (router, fast), +0.058 sign-off
     - not recorded
     - 0 router markers, sign-off DRC clean; one net over its capacitance limit
     - 830,015
   * - top 3721.44 x 2763.18 um on that partition (commit 1b431f1)
     - detailed route, merged and filled GDS, sign-off without levels
     - +0.177 func (router, slow, extracted), +0.070 flat
     - 0.000
     - +0.042 (router, fast), +0.042 flat
     - 3 tracks over on 2 edges, every one with free tracks
     - 0 router markers, 0 antenna faults, 0 markers in the stricter antenna reading
     - not recorded
   * - partition with the load ECO on its routed wires (commit 7238f3e)
     - final GDS, views, whole sign-off run
     - +0.140 (router, slow, extracted), +0.223 sign-off
     - 0.000
     - +0.211 (router, slow), +0.058 sign-off (fast)
     - not recorded
     - 0 router markers, sign-off DRC clean; no load over its limit
     - 830,030
   * - top, root-only non-default rule on the tree (trial 1, ``runs/2026-12-24-closure.rst``)
     - detailed route, flat timing
     - +0.069 flat
     - 0.000
     - +0.135 flat (slow)
     - not recorded
     - not run
     - not recorded
   * - top, register trees by spine strip (trial 2)
     - detailed route, flat timing
     - +0.164 (router, slow, extracted), +0.069 flat
     - 0.000
     - +0.040 (router, fast), +0.211 flat (slow)
     - not recorded
     - not run
     - not recorded
   * - top, padded gate taps (trial 4)
     - detailed route, flat timing
     - +0.173 (router), +0.069 flat
     - 0.000
     - +0.035 (router, fast), +0.035 flat (fast)
     - not recorded
     - not run
     - not recorded
   * - top, gate trim after routing, first form (trial 5)
     - detailed route, flat timing
     - +0.069 flat
     - 0.000
     - +0.035 flat (fast)
     - not recorded
     - not run
     - not recorded
   * - top, gate trim with the memories' pads kept (trial 6, commit 050374e)
     - detailed route, merged and filled GDS, flat timing
     - +0.165 (router, slow, extracted), +0.069 flat
     - 0.000
     - +0.042 (router, fast), +0.042 flat (fast)
     - 8 tracks over on 8 edges, every one with free tracks
     - 0 router markers, 0 antenna faults
     - not recorded
   * - top, port buffers at their pins, loads repaired after hold repair (commit 7b47413)
     - detailed route, merged and filled GDS, flat timing, sign-off
     - +0.191 (router, slow, extracted), +0.069 flat
     - 0.000
     - +0.031 (router, fast), +0.031 flat (fast)
     - 7 tracks over on 6 edges, every one with free tracks
     - 0 router markers, 0 antenna faults
     - 9,057,846 (design area after routing)
   * - release 1.0, clean checkout of ea745c5, both levels under the release bars
     - GDS, hand-off views, sign-off of both levels, every own check
     - partition +0.223, top +0.283 (sign-off), +0.069 flat
     - 0.000
     - partition +0.058, top +0.067 (sign-off), +0.031 flat (fast)
     - as the row above (identical DEF files)
     - sign-off DRC, LVS and antenna pass at both levels
     - partition 830,028, top 252,737 (sign-off cell area)
   * - release 1.1 ECO, spare exclusive OR on the slope compare (working build)
     - ECO route, partition timing, flat timing
     - -0.155 (partition timing script, decision path); -0.155 flat
     - -1.215 flat
     - +0.057 (fast)
     - incremental route
     - 0 router markers
     - partition 830,028 (no cell added)
   * - release 1.1 ECO, ten more forms with the flip in the spare cluster
     - ECO route, partition timing
     - -0.003 to -1.227 (decision path)
     - not recorded
     - not recorded
     - incremental route
     - 0 router markers
     - as above
   * - release 1.1 ECO, host exclusive OR beside the decision's loads (working build, commit ac6af2c)
     - ECO partition, release 1.1 top GDS and hand-off views, sign-off of both ECO configurations
     - partition +0.233, top +0.280 (sign-off), +0.085 flat
     - 0.000
     - partition +0.058, top +0.067 (sign-off), +0.031 flat (fast)
     - incremental route
     - sign-off DRC, LVS and antenna pass at both levels
     - partition 830,028, top 252,737 (sign-off cell area)
   * - releases 1.0 and 1.1, clean checkout of 18224e4 beside the project's folder, all four configurations under the release bars
     - GDS and hand-off views of both releases, sign-off of all four configurations, every own check
     - 1.0: partition +0.223, top +0.283, +0.069 flat; 1.1: partition +0.233, top +0.280, +0.085 flat
     - 0.000
     - partition +0.058, top +0.067 (sign-off), +0.031 flat (fast), in both releases
     - as the rows above (identical DEF files)
     - sign-off DRC, LVS and antenna pass in all four configurations
     - partition 830,028, top 252,737 (sign-off cell area)
   * - release 1.2 partition from the RTL with the polarity register, first trial (working build)
     - load ECO, stopped on a memory output pin (73.8 fF against 64)
     - +0.168 (load ECO's reading, slow)
     - 0.000
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - release 1.2 partition, memory pins buffered in the load ECO
     - final database, GDS and density
     - +0.267 func, -0.156 mbist (router, slow, extracted)
     - -0.865 mbist
     - +0.067 (router, fast)
     - not recorded
     - 0 router markers, 0 antenna faults
     - not recorded
   * - release 1.2 partition, mbist repair also on the global routes (commit 0cb2ced)
     - final database, GDS, views, sign-off
     - +0.326 func, +0.230 mbist (router); +0.392 (sign-off)
     - 0.000
     - +0.070 (router, fast); +0.089 (sign-off)
     - 137 tracks over on 134 edges, every one with free tracks
     - 0 router markers, 0 antenna faults; sign-off DRC, LVS and antenna pass
     - 831,685 (sign-off cell area)
   * - release 1.2 top, record run (commit 9a21b1a build)
     - GDS, hand-off views, sign-off, every own check
     - +0.186 (router, slow, extracted); +0.277 (sign-off); +0.048 flat
     - 0.000
     - +0.031 (router, fast); +0.050 (sign-off); +0.031 flat (fast)
     - 5 tracks over on 5 edges, every one with free tracks
     - 0 router markers, 0 antenna faults; sign-off DRC, LVS and antenna pass; crossings failed on an unlisted scan chain end
     - 250,893 (sign-off cell area)
   * - release 1.2, clean checkout of 02c2b51 beside the project's folder, both levels under the release bars
     - GDS, hand-off views, sign-off of both levels, every own check
     - partition +0.392, top +0.277 (sign-off), +0.048 flat
     - 0.000
     - partition +0.089, top +0.050 (sign-off), +0.031 flat (fast)
     - as the rows above (identical DEF files)
     - sign-off DRC, LVS and antenna pass at both levels
     - partition 831,685, top 250,893 (sign-off cell area)
