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

Both levels are built by `make` to a routed, filled GDS, and the whole
sign-off command ends **SIGNOFF PASS** on each, both from commit
`dd990cf`. The open items are listed below;
the only row of `signoff/pending` is the router's own timing of one mode.

**RTL freeze** is declared at commit `2251cc9`. A later RTL change needs a
reason from a report, a review or a failing test. The one since then,
commit `92562f9`, holds the RTL's assertions off until their reset has been
seen at a clock edge, after the top's gatesim failed from a random start;
synthesis does not see it.

## Targets

Figures come from commit `dd990cf` and the layouts that it builds, whose
flow inputs are those of the partition's sign-off run 4 (`9430662`) and
the top's first passing run (`ccbaaf9`), unless the run column names
another. `runs/table.rst` lists every run, and
`runs/signoff.csv` holds the figures of the recorded sign-off runs.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 200 ps uncertainty | 6.666 ns | partition +0.420 ns, top +0.305 ns (sign-off, every mode); flat +0.093 ns | partition and top sign-off runs, `make check-flat-timing` |
| hold, fast corner, 50 ps uncertainty | met | partition +0.057 ns, top +0.072 ns (sign-off); flat +0.045 ns | as above |
| throughput | 2 samples a cycle a partition | 2.0 | bench `workload` |
| last sample to flux word | 33 cycles or fewer | 30 | bench `workload` |
| insertion delay, pin to any flop or memory | 5.1 ns at most | 4.231 ns | `make check-flat-timing`, slow corner |
| skew over both levels | 0.7 ns at most | 0.588 ns (late arrivals; 0.534 ns on mean arrivals) | `make check-flat-timing`, slow corner |
| plain channel width | 40 um at most | 39.84 um | `make check-die` |
| starting utilization | 62% | partition 62.6%; whole die 58.16% placed | floorplan check, `make check-die` |
| cells | 118,000 in all, 25,500 a partition | 45,466 a partition without buffers and ties, 8,126 at the top | partition placement, top synthesis |
| static IR drop, partition | 0.5% | 0.11% | partition sign-off run |
| static IR drop, top | 1.1% | 0.90% on VDD, 0.78% on VSS | top sign-off run |
| static IR drop, flat with the TopMetal1 leg | 1.6% at the workload, 2% at 1.25 times | 1.34% on VDD, 1.16% on VSS (1.68% and 1.45% at 1.25 times) | `make check-flat-ir` |
| spare gates and scan flops | 1% of instances, within 150 um | 2.17%, 149.85 um | `make check-die` |
| decap | 4% of cell area a partition | 4.42% | `make check-die` |
| antenna, density, DRC, LVS | clean, no waivers | both levels clean in sign-off; on the merged top, the kit's main rules flag only 10,240 off-grid corners and its extra rules only 2 Via1 end caps, all inside the kit memory GDS (TopMetal2 59.70%); the stricter antenna reading flags none | sign-off runs, `make drc-top`, `make drc-extra-top`, `make antenna-strict-top` (`runs/2026-12-24-kit-decks.rst`) |
| partition power at the workload | estimate 75 to 100 mW a partition | 113.7 mW (479.5 mW for the die) | sign-off runs |
| coverage, lines and branches | 90% | top 99.74% and 99.24%, partition 99.57% and 99.50% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | top 30 and 19, partition 26 and 16; nine survivors open | sign-off mutants, commit `dd990cf` |
| scan shift through every chain at 25 MHz | no mismatch | 16 top chains of 1,608 to 1,610 flops and 4 partition chains, no mismatch | `make check-scan-shift` |
| MBIST on the final netlist | passes | all 30 memories, STATUS 0xA, MBIST_FAIL 0 | `make check-mbist-netlist` |
| no unknown control output after reset | four-state run | passes on the RTL | `tools/four_state.sh rtl` |

## Status

Closed:
- specification, interface document, review table and reference model;
- RTL of every unit at `LANES` = 2, with all 30 memories, frozen;
- the self-checking bench (twelve runs, about 15 s), with coverage and both
  mutant draws passing;
- constraints of both levels in the modes `func`, `scan_shift` and `mbist`,
  and every clock-domain and reset crossing listed;
- both levels scan-stitched, clock-tree built, routed without router
  markers, filled and streamed to GDS, the top merged with the partitions;
- the partition's abstract, per-corner timing views and the top's hand-off
  views (`make handoff`);
- equivalence of the synthesized and routed netlists of both levels to the
  RTL;
- flat timing, insertion delay and skew over both levels, die utilization,
  channel widths, decap share and spare reach, the flat static drop with
  the partitions' TopMetal1 leg, the scan shift and MBIST runs of the final
  flat netlist and the four-state reset run;
- `make signoff` from commit `fe0074d` on the built layouts: both levels'
  sign-off runs end SIGNOFF PASS and all nine own checks pass, in 70
  minutes (11 passed, 0 failed);
- a whole sign-off run on each level ending SIGNOFF PASS (records in
  `runs/2026-12-24-signoff.rst`; the supply grid that brought the top's
  drop under its limit in `runs/2026-12-24-supply-grid.rst`).

Open:
- nine mutants survive the bench, though both draws pass their limits at
  both levels: four of the partition's draw over all modules, four of its
  control draw and one of the top's control draw. None shows at a port in
  a way that the specification defines (the sign-off record gives each
  reason). The tenth, in the trigger fit, is caught since `STATUS` bit 3
  is defined for a clear walk that waits behind a second MBIST run
  (`runs/2026-12-24-mutants.rst`);
- the design has about 190,000 cells, against the specification's
  estimate of 118,000, because `LANES` stays at 2 for the goal of two
  samples a cycle a partition; each level stays inside its own cell limit
  (`doc/physical.rst`, cell count and lanes);
- the router's own timer reads the partition's `mbist` setup 0.126 ns short
  at the slow corner, where sign-off reads +0.420 ns (the one row of
  `signoff/pending`, which CI's check of the router's slack reads). The
  router's model of gate inputs that switch together makes the difference;
  without it the router reads +0.388 ns, as in `func` (`tools/README.rst`);
- the kit's decks beyond sign-off flag markers only inside the kit's own
  memory layout on the merged top: the main rules with density
  (`make drc-top`, 61 minutes) 10,240 off-grid Metal1 pin corners, and the
  extra rules (`make drc-extra-top`, 114 minutes on one core) two Via1 end
  caps (M2.c1) in the two-port memory's row decoder, which the kit's memory
  GDS alone also shows when rotated. The stricter antenna reading flags
  nothing (`runs/2026-12-24-kit-decks.rst`).
- the merged top GDS holds some memory cells' shapes two or three times
  (12,996 exact duplicates among about 1.12 million shapes in its cells),
  because the kit's memory GDS files and the partitions' GDS bring cells
  of the same names and the merge adds their shapes together. The 37 cells
  that both kit memory files hold differ only in how their shapes are
  split, with the same merged geometry, labels and instances, so the added
  copies change no layer; sign-off's DRC and LVS pass.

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
| `make check-floorplan-top check-route` | the floorplan and routed-result checks |
| `make drc-top` | the kit's DRC deck on the merged top GDS, about 50 minutes |
| `make antenna-strict-top` | the kit's antenna deck on the merged top GDS, with a diode counted only on the layers that join it to the gate, about 25 minutes |
| `make drc-extra-top` | the kit's extra rules (its maximal deck) on the merged top GDS, about 2 hours on one core |
| `make grid-trial-top` | a quick drop trial of the top's grid with a fixed power in each partition (`runs/2026-12-24-supply-grid.rst`) |

Each own check has a target that feeds it a bad input and must fail:
`check-flat-timing-bad`, `check-die-bad`, `check-flat-ir-bad`,
`check-scan-shift-fault`, `check-mbist-netlist-fault` and
`check-markers-bad` (the marker count of the kit's decks).

Documents: `doc/specification.rst` (the plan and specification),
`doc/interface.rst` (ports and registers), `doc/design_review.rst`,
`doc/physical.rst` and `doc/floorplan.rst` (both levels' layouts),
`doc/checks.rst` (the layout checks across both levels),
`doc/integration.rst` (hand-off notes), `tb/README.rst` (the bench),
`tests/README.rst` (the gate-level runs) and `runs/` (run records).
