# flux_readout

`flux_readout` is the flux-ramp demodulator and pulse fitter of a 1,024-pixel
microcalorimeter readout, built in IHP SG13G2 for a 150 MHz core clock. It
takes two complex resonator samples a cycle in each of four partitions,
extracts each sample's phase, fits every channel's 32-sample ramp period to
one unwrapped flux word, triggers on pulses in the flux stream, fits each
pulse record to a template and sends energy and arrival time as events. The
top level holds four copies of the hardened partition `flux_partition`
around a spine with the event merge, the event FIFO, raw-record capture, the
APB registers and MBIST.

![Routed top level](runs/flux_readout_routed.png)

Both levels are built by `make` to a routed, filled GDS on the die of
3721.44 x 2763.18 um (10,283,009 um2, 1.35 : 1), which meets the outline
fixed at RTL freeze. The layout and the figures below come from commit
`1b431f1`. On that layout the partition's whole sign-off run fails one
capacitance item, which `signoff/pending` lists, and the flat skew misses
its limit; both are open (see Status). The last layout on which both levels
ended **SIGNOFF PASS** was the larger die of commit `dd990cf`.

**RTL freeze** is declared at commit `2251cc9`. A later RTL change needs a
reason from a report, a review or a failing test. The one since then,
commit `92562f9`, holds the RTL's assertions off until their reset has been
seen at a clock edge, after the top's gatesim failed from a random start;
synthesis does not see it.

## Targets

Figures come from the layout of commit `1b431f1` (the partition's whole
sign-off run, the top's sign-off run without power, drop and levels, and
the own checks), unless the run column names another. `runs/table.rst`
lists every run, and `runs/signoff.csv` holds the figures of the recorded
sign-off runs.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| die outline | at most 10,300,000 um2, 1.25 to 1.35 : 1 | 3721.44 x 2763.18 um, 10,283,009 um2, 1.347 : 1 | `make check-die` |
| core clock, slow corner, 5% OCV, 200 ps uncertainty | 6.666 ns | partition +0.225 ns (sign-off, every mode); top: sign-off slack passes in every mode; flat +0.070 ns | sign-off runs, `make check-flat-timing` |
| hold, fast corner, 50 ps uncertainty | met | partition +0.058 ns (sign-off); top: sign-off slack passes; flat +0.042 ns | as above |
| throughput | 2 samples a cycle a partition | 2.0 | bench `workload` |
| last sample to flux word | 33 cycles or fewer | 30 | bench `workload` |
| insertion delay, pin to any flop or memory | 5.1 ns at most | 4.585 ns | `make check-flat-timing`, slow corner |
| skew over both levels | 0.7 ns at most | **0.778 ns, missed** (0.725 ns on mean arrivals) | `make check-flat-timing`, slow corner |
| plain channel width | 40 um at most | 39.84 um | `make check-die` |
| starting utilization | 62% | die 62% of the frozen design's placed area; partition 68.2% | `make check-die`, floorplan check |
| cells | 118,000 in all, 25,500 a partition | about 45,500 a partition without buffers and ties, about 8,100 at the top | partition placement, top synthesis |
| static IR drop, peak-workload power | partition 0.5%, top 1.1%, flat 2% at 1.25 times | partition 0.31% at 118.45 mW; top 0.82% on VDD and VSS; flat 1.44% and 1.23% (1.80% and 1.54% at 1.25 times) | partition sign-off run, top drop run of `make check-flat-ir` |
| electrical limits | met | **partition: one net 314.8 fF against 300 fF at the slow corner**; top passes | sign-off runs |
| antenna, DRC, LVS | clean, no waivers | partition: antenna, DRC and LVS pass in sign-off; top: antenna passes in sign-off, and the stricter antenna reading of the merged GDS flags no marker; the top's DRC and LVS did not finish in the run on this layout | sign-off runs, `make antenna-strict-top` |
| decap | 4% of cell area a partition | 4.42% | `make check-die` |
| spare gates and scan flops | 1% of instances, within 150 um | 2.15%, 149.85 um | `make check-die` |
| coverage, lines and branches | 90% | partition run passes | partition sign-off run |
| mutants | 26 of 30, 14 of 20 in control | partition 26 and 16 | partition sign-off run |
| scan shift through every chain at 25 MHz | no mismatch | passes | `make check-scan-shift` |
| MBIST on the final netlist | passes | STATUS 0xA, MBIST_FAIL 0 at zero delay | `make check-mbist-netlist` |
| equivalence of the routed netlists | proved | both levels equivalent | `make equiv-partition equiv-top` |

## Status

Closed:
- specification, interface document, review table and reference model;
- RTL of every unit at `LANES` = 2, with all 30 memories, frozen;
- the self-checking bench, with coverage and both mutant draws passing;
- constraints of both levels in the modes `func`, `scan_shift` and `mbist`,
  and every clock-domain and reset crossing listed;
- the die outline: 3721.44 x 2763.18 um, 10,283,009 um2 at 1.347 : 1, on
  partitions of 1815.36 x 1186.92 um at 68.2% starting utilization and a
  spine of 321.30 um (`runs/2026-12-24-outline.rst`, `doc/physical.rst`,
  `doc/floorplan.rst`); `make check-die` holds the area, the aspect and the
  five TopMetal2 taps a rail, and fails on a stretched die
  (`check-die-outline-bad`); the floorplan was read against the
  requirements (`doc/design_review.rst`, cases 16 to 20);
- both levels scan-stitched, clock-tree built, routed without router
  markers, filled and streamed to GDS, the top merged with the partitions;
- every extraction of the flow, the partition's views and flat timing now
  use the kit's via resistance, which the platform's wire settings give at
  a tenth; the top's steps build and balance the clock tree with it;
- the router's own timer meets the partition's `mbist` mode (+0.055 ns),
  since its repair after the tree also runs under that mode's case
  analysis (`tools/README.rst`);
- the drop is judged on the power of the span in which every record is
  open (`runs/2026-12-24-peak-power.rst`);
- the hand-off timing views: Liberty of each corner in a session of its own
  without driving cells, SPEF of each corner at sign-off's scale, stand-alone
  SDC of each mode, and `make check-model`, which compares the view's port
  arcs with flat timing (`runs/2026-12-24-handoff-timing.rst`,
  `doc/integration.rst`), all run on the `dd990cf` layout;
- the MBIST run of the final netlist with the layout's delays at the fast and
  slow corners, and the four-state run of the final netlist, each with a
  fault target that fails (`tests/README.rst`);
- equivalence of the routed netlists of both levels to the RTL, the scan
  shift and MBIST runs and the routed-result check, on this layout.

Open:
- the partition's whole sign-off run on this layout fails one item of
  `electrical`: a net driven by `max_cap10268` reads 314.8 fF against the
  300 fF limit at the slow corner, in every mode. It is the one row of
  `signoff/pending`; an ECO on the routed partition is to split it. Until
  then the top's `levels` check cannot pass, and neither level is signed
  off on this layout;
- the flat skew reads 0.778 ns against 0.7 ns: the top's far west register
  branch (`u_sample_ingress`) arrives at 4.585 ns and the partitions'
  memories from 3.807 ns. With the flow's own via values it had read
  0.588 ns on the larger die (`runs/2026-12-24-outline.rst`);
- the top's sign-off run on this layout (every group but power, drop,
  `levels` and `record`) passed 21 checks, slack, electrical, clocks,
  routing, antenna and equivalence among them, but had not finished its
  coverage, mutants, gatesim, DRC, LVS and goals checks at this commit, so
  those stand unchecked on this layout;
- not taken on this layout: the top's whole sign-off run (its `levels`
  check waits for the partition's pass), `make signoff` from a clean
  checkout, and the kit's decks beyond sign-off other than the stricter
  antenna reading (`make drc-top`, `make drc-extra-top`), whose last
  figures are those of the `dd990cf` layout;
- the hand-off GDS still merges the kit's memory files and the partitions'
  GDS by adding them, so some memory cells hold their shapes two or three
  times (12,996 duplicates on the `dd990cf` layout, with the same merged
  geometry); the hand-off LEF has no check of its own yet;
- the hand-off views' input hold reads up to 0.105 ns optimistic at the
  slow corner with a board's `sg13g2_buf_4` driving `scan_in`, because the
  view keeps the whole wire capacitance on the pin
  (`runs/2026-12-24-handoff-timing.rst`);
- nine mutants survive the bench, though both draws pass their limits at
  both levels (reasons in `runs/2026-12-24-signoff.rst`);
- the design has about 190,000 cells, against the specification's estimate
  of 118,000, because `LANES` stays at 2; each level stays inside its own
  cell limit (`doc/physical.rst`, cell count and lanes);
- the kit's decks beyond sign-off flagged markers only inside the kit's own
  memory layout on the `dd990cf` top (`runs/2026-12-24-kit-decks.rst`).

## Using the repository

You need the sign-off command `signoff` (version 1.6d), the IHP SG13G2 kit
in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps they run.

| Command | Result |
| --- | --- |
| `make check` | every landing check, as CI runs it (the test command) |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on the partition and then the top, and the own checks |
| `make gds-partition views-partition gds-top` | both levels to GDS, with the partition's views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC under `build/handoff/` |
| `make equiv-partition equiv-top` | equivalence of the netlists to the RTL |
| `make check-layout` | flat timing, die figures and the flat drop (`doc/checks.rst`) |
| `make check-scan-shift check-mbist-netlist` | the gate-level runs of the final netlist (`tests/README.rst`) |
| `make check-mbist-netlist-timed check-four-state-netlist` | MBIST with the layout's delays at both corners, and the four-state run of the final netlist |
| `make check-model check-handoff-sdc` | the hand-off timing view against flat timing, and the stand-alone constraints |
| `make check-floorplan-top check-route` | the floorplan and routed-result checks |
| `make drc-top` | the kit's DRC deck on the merged top GDS, about 50 minutes |
| `make antenna-strict-top` | the kit's antenna deck on the merged top GDS, with a diode counted only on the layers that join it to the gate, about 25 minutes |
| `make drc-extra-top` | the kit's extra rules (its maximal deck) on the merged top GDS, about 2 hours on one core |
| `make grid-trial-top` | a quick drop trial of the top's grid with a fixed power in each partition (`runs/2026-12-24-supply-grid.rst`) |

Each own check has a target that feeds it a bad input and must fail:
`check-flat-timing-bad`, `check-die-bad`, `check-die-outline-bad`,
`check-flat-ir-bad`, `check-scan-shift-fault`, `check-mbist-netlist-fault`,
`check-mbist-netlist-timed-fault`, `check-four-state-netlist-fault`,
`check-model-bad`, `check-handoff-sdc-bad` and `check-markers-bad` (the
marker count of the kit's decks).

Documents: `doc/specification.rst` (the plan and specification),
`doc/interface.rst` (ports and registers), `doc/design_review.rst`,
`doc/physical.rst` and `doc/floorplan.rst` (both levels' layouts),
`doc/checks.rst` (the layout checks across both levels),
`doc/integration.rst` (hand-off notes), `tb/README.rst` (the bench),
`tests/README.rst` (the gate-level runs) and `runs/` (run records).
