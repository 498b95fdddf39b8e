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

**Release 1.2** is commit `02c2b51`. It mends `STATUS` bit 3, which now
rises in the cycle in which an MBIST run ends (bit 1) and from the release
of `core_rst_n`, so every read after a passing run returns 0xA until the
clear walk ends; before, a read in a window of about four core cycles
returned 0x2 (`runs/2026-12-26-release-1.2.rst`). It also carries
`TRIGGER.POLARITY` (bit 17 of partition offset 0x04), which release 1.1
added as a metal-only ECO, in the RTL, the bench and the model, so both
levels are laid out from the sources again. One `make signoff` from a
clean checkout of `02c2b51`, cloned beside the project's folder so that
the lock comparison ran, ended **SIGNOFF PASS** under the release bars at
both levels (`signoff/flux_partition.toml`, `signoff/flux_readout.toml`),
and every own check passed (`runs/2026-12-26-release-1.2.rst`). Later
commits change only documents and run records. What changes for an
integrator is in `doc/integration.rst` (Release 1.2).

**Release 1.1** is commit `18224e4` and **release 1.0** is commit
`ea745c5`; check out either and run `make signoff` to build it. The
patches, layout stage, make includes and sign-off configurations of the
release 1.1 ECO stay in the tree for `18224e4`, outside the build and CI
(`doc/eco.rst`). `signoff/pending` is empty.

Both levels are built by `make` to a routed, filled GDS on the die of
3721.44 x 2763.18 um (10,283,009 um2, 1.347 : 1), which meets the outline
fixed at RTL freeze. The layouts of both levels come from the sources of
commit `9a21b1a`, unchanged since.

**RTL freeze** is declared at commit `2251cc9`. A later RTL change needs a
reason from a report, a review or a failing test. Three came since: commit
`92562f9` holds the RTL's assertions off until their reset has been seen at
a clock edge, after the top's gatesim failed from a random start (synthesis
does not see it); commit `3afc0a9` takes in `TRIGGER.POLARITY`, specified
for release 1.1; and commit `99ffbe8` mends `STATUS` bit 3 after the
bench's `status` run failed on it.

## Targets

Figures come from the clean-checkout run of `make signoff` at commit
`02c2b51` (`runs/2026-12-26-release-1.2.rst`) unless the run column names
another. `runs/table.rst` lists every run, and `runs/signoff.csv` holds
the recorded sign-off figures.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| die outline | at most 10,300,000 um2, 1.25 to 1.35 : 1 | 3721.44 x 2763.18 um, 10,283,009 um2, 1.347 : 1 | `make check-die` |
| core clock, slow corner, 5% OCV, 200 ps uncertainty | 6.666 ns | partition +0.392 ns, top +0.277 ns (sign-off, every mode); flat +0.048 ns | sign-off runs, `make check-flat-timing` |
| hold, fast corner, 50 ps uncertainty | met | partition +0.089 ns, top +0.050 ns (sign-off); flat +0.031 ns | as above |
| throughput | 2 samples a cycle a partition | 2.0 | bench `workload` |
| last sample to flux word | 33 cycles or fewer | 30 | bench `workload` |
| insertion delay, pin to any flop or memory | 5.1 ns at most | 4.434 ns | `make check-flat-timing`, slow corner |
| skew over both levels | 0.7 ns at most | 0.595 ns (0.533 ns on mean arrivals) | `make check-flat-timing`, slow corner |
| plain channel width | 40 um at most | 39.84 um | `make check-die` |
| starting utilization | 62% | die 62.95% of the placed design; partition 68.2% | `make check-die`, floorplan check |
| cells | 118,000 in all, 25,500 a partition | about 45,800 a partition without buffers and ties, about 8,100 at the top | partition placement, top synthesis |
| static IR drop, peak-workload power | partition 0.5%, top 1.1%, flat 2% at 1.25 times | partition 0.16% at 119.24 mW; top 0.85% at 504.86 mW; flat 1.31% and 1.23% (1.63% and 1.53% at 1.25 times) | sign-off runs, `make check-flat-ir` |
| electrical limits | met | both levels pass | sign-off runs |
| global Metal2 density | 35% at least | 35.16% of the die with fill, 35.03% in the partition | the kit's density rules on the top's GDS (record run), `density.txt` of the partition; sign-off `drc` |
| antenna, DRC, LVS | clean, no waivers | both levels pass; the kit's stricter antenna reading and extra rules ran only on the GDS of release 1.0 | sign-off runs |
| decap | 4% of cell area a partition | 4.43% | `make check-die` |
| spare gates and scan flops | 1% of instances, within 150 um | 2.14%, 149.85 um | `make check-die` |
| coverage, lines and branches | 90% | partition 99.57% and 99.50%, top 99.74% and 99.24% | sign-off runs |
| mutants | 26 of 30, 14 of 20 in control | partition 26 of 30 and 17 of 20, top 30 of 30 and 19 of 20 | sign-off runs |
| scan shift through every chain at 25 MHz | no mismatch | passes; partition chains of 1,469 registers, top chains of 1,609 and 1,610 | `make check-scan-shift` |
| MBIST on the final netlist | passes | STATUS 0xA, MBIST_FAIL 0, at zero delay and with the layout's delays at the fast and slow corners | `make check-mbist-netlist check-mbist-netlist-timed` |
| four-state reset run | no unknown after reset | passes on the RTL and on the final netlists | `make check-four-state-netlist` |
| equivalence of the routed netlists | proved | both levels' synthesized and routed netlists equivalent to the RTL | `make equiv-partition equiv-top` |
| hand-off timing model | optimism within the uncertainty | worst setup +0.012 ns, hold +0.038 ns; with an `sg13g2_buf_4` on every input +0.009 ns and +0.036 ns (slow corner) | `make handoff` |
| hand-off GDS and LEF | one definition a cell; pins as in the GDS | pass | `make handoff` |
| `STATUS` at the end of a run and after reset | bit 3 set with bit 1, and from the release of `core_rst_n`, until the walk ends | every read across the end of about 20 runs reads 0x1 or 0xA, and 0x9 or 0xA where a run holds off a walk; the first read after each reset reads 0x8; the run fails on the previous RTL with four reads of 0x2 | bench `mbist,status` on the RTL, and sign-off `gatesim` on the synthesized and final netlists |
| `TRIGGER.POLARITY` | falling pulses caught at 1 and missed at 0, rising ones missed at 1; a slope at THRESHOLD fires at 0 and not at 1, THRESHOLD - 1 fires at 1; bit 17 reads back and resets to 0 | passes | bench `review,polarity` on the RTL, and sign-off `gatesim` on the synthesized and final netlists |

## Status

Closed:
- specification, interface document, review table and reference model;
- RTL of every unit at `LANES` = 2, with all 30 memories, frozen but for
  the three changes named above;
- the self-checking bench, with coverage and both mutant draws passing;
- constraints of both levels in the modes `func`, `scan_shift` and `mbist`,
  and every clock-domain and reset crossing listed;
- the die outline: 3721.44 x 2763.18 um, 10,283,009 um2 at 1.347 : 1, on
  partitions of 1815.36 x 1186.92 um at 68.2% starting utilization and a
  spine of 321.30 um (`runs/2026-12-24-outline.rst`, `doc/physical.rst`,
  `doc/floorplan.rst`); `make check-die` holds the area, the aspect and the
  five TopMetal2 taps a rail; the floorplan was read against the
  requirements (`doc/design_review.rst`, cases 16 to 20);
- a load ECO on the routed partition, which extracts its wires, sizes up
  every driver above 90% of its limit at sign-off's scale and buffers
  such a memory output at its pin, so `signoff/pending` is empty
  (`runs/2026-12-24-closure.rst`, `runs/2026-12-26-release-1.2.rst`);
- the flat skew, 0.595 ns: the top's register trees are built per spine
  strip so that no cluster spans a memory, and the clock gates are trimmed
  on the extracted wires after routing (`runs/2026-12-24-closure.rst`,
  `doc/floorplan.rst`);
- the router's own timer meets the partition's `mbist` mode, since its
  repair after the tree and on the global routes also runs under that
  mode's case analysis;
- every extraction of the flow uses the kit's via resistance;
- the drop is judged on the power of the span in which every record is
  open (`runs/2026-12-24-peak-power.rst`);
- the hand-off views: the GDS merged with each cell read once, the top's
  LEF checked against the DEF and GDS, Liberty of each corner in a session
  of its own without driving cells, SPEF of each corner at sign-off's
  scale, stand-alone SDC of each mode, the model compared with flat timing,
  and the integration guide (`doc/integration.rst`);
- the MBIST run of the final netlist with the layout's delays at the fast
  and slow corners, and the four-state run of the final netlist, each with
  a fault target that fails (`tests/README.rst`);
- the walk-request mutant of the trigger is caught by the bench
  (`runs/2026-12-24-mutant-tests.rst`);
- every port's buffer stands at its pin but one (below), and
  `make check-model` holds the views to the uncertainty with a board
  driver on every input too (`runs/2026-12-25-port-buffers.rst`);
- `TRIGGER.POLARITY` in the specification, the interface document, the
  model, the RTL and the bench, laid out from the RTL in release 1.2;
- `STATUS` bit 3 set in the cycle in which a run ends and from the release
  of `core_rst_n`, with the bench's `status` run, which fails on the
  previous RTL (`runs/2026-12-26-release-1.2.rst`);
- `make signoff` from a clean checkout of `02c2b51` beside the project's
  folder: both levels SIGNOFF PASS under the release bars, the lock
  comparison run in each, and every own check passed;
- CI stops at the top's final netlist, without the GDS fill.

Open, or listed:
- the kit's decks beyond sign-off (`make drc-top`, `make antenna-strict-top`,
  `make drc-extra-top`) ran on the merged top of release 1.0
  (`runs/2026-12-25-kit-decks.rst`) and not on the GDS of release 1.2;
  there the main rules flagged only the 10,240 off-grid Metal1 pin shapes
  traced to the kit's memory GDS, and the extra rules six M2.c1 markers on
  two Via1 cuts of the kit's own row decoder inside the two-port memory,
  which the design may not change;
- one input, `sample_tuser[3]`, keeps 755 um of wire on its pin, since the
  setup repair after the clock tree moved its buffer to its loads; its pin
  reads 0.193 pF, and the model check passes on it (`make report-port-wires`);
- the capture memory leads its collar by 0.13 ns, against the plan's
  0.3 ns; setup and hold into it meet at sign-off (`doc/floorplan.rst`);
- six hand-made mutants of the `STATUS` mend cannot be seen at the pins
  (the reset values of its two registers, and `|clear_busy` as
  `&clear_busy`), so the bench would not catch them
  (`runs/2026-12-26-release-1.2.rst`);
- seven mutants of the two draws survive the bench, though both draws pass
  their limits at both levels; their reasons are in
  `runs/2026-12-24-mutant-tests.rst`;
- the design has about 181,500 logic cells, against the specification's estimate
  of 118,000, because `LANES` stays at 2; each level stays inside its own
  cell limit (`doc/physical.rst`, cell count and lanes);
- flat setup holds +0.048 ns at the slow corner, the smallest margin of
  the design;
- Metal2 holds 35.03% with its fill in the partition and 35.16% over the
  die, barely above the kit's 35% minimum;
- the partition's own drop fell from 0.31% to 0.16% with the new layout
  while its power rose by 0.7%; the cause was not traced;
- CI (`make check`) builds both levels through detailed routing and the
  top to its final database and netlist, and runs the function sign-off
  groups and the early checks, but not the top's GDS merge and fill, the
  whole sign-off, the timed gate-level runs or the hand-off checks, to stay
  near 30 minutes; `make signoff` runs them all;
- the sign-off command's lock comparison reads N/A in a checkout outside
  the project's own folder; the clean-checkout run stood beside it and
  passed it.

## Using the repository

You need the sign-off command `signoff` (version 1.6d), the IHP SG13G2 kit
in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps they run.

| Command | Result |
| --- | --- |
| `make check` | every landing check, as CI runs it (the test command) |
| `make signoff` | both levels rebuilt to GDS with the hand-off views, the sign-off command on both levels under the release bars (the partition before the top, on 10 cores each, in the background beside the own checks), and every own check; `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv` instead |
| `make gds-partition views-partition gds-top` | both levels to GDS, with the partition's views |
| `make final-top` | the top to its final database, DEF and netlist, without the GDS |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) under `build/handoff/`, after `check-gds-cells` and `check-handoff-lef` |
| `make equiv-partition equiv-top` | equivalence of the netlists to the RTL |
| `make check-layout` | flat timing, die figures, the flat drop and the GDS cells of both levels (`doc/checks.rst`) |
| `make check-scan-shift check-mbist-netlist` | the gate-level runs of the final netlist (`tests/README.rst`) |
| `make check-mbist-netlist-timed check-four-state-netlist` | MBIST with the layout's delays at both corners, and the four-state run of the final netlist |
| `make check-model check-handoff-sdc` | the hand-off timing view against flat timing, and the stand-alone constraints |
| `make check-floorplan-top check-route` | the floorplan and routed-result checks |
| `make drc-top` | the kit's DRC deck on the merged top GDS, about 50 minutes |
| `make antenna-strict-top` | the kit's antenna deck on the merged top GDS, with a diode counted only on the layers that join it to the gate, about 25 minutes |
| `make drc-extra-top` | the kit's extra rules (its maximal deck) on the merged top GDS, about 2 hours on one core |
| `make report-port-wires` | how far each port's net reaches into the die (for the run records) |
| `make report-tap-currents` | the current into each supply tap, after `make check-flat-ir` |
| `make grid-trial-top` | a quick drop trial of the top's grid with a fixed power in each partition (`runs/2026-12-24-supply-grid.rst`) |

Each own check has a target that feeds it a bad input and must fail:
`check-flat-timing-bad`, `check-die-bad`, `check-die-outline-bad`,
`check-flat-ir-bad`, `check-scan-shift-fault`, `check-mbist-netlist-fault`,
`check-mbist-netlist-timed-fault`, `check-four-state-netlist-fault`,
`check-model-bad`, `check-handoff-sdc-bad`, `check-gds-cells-bad`,
`check-handoff-lef-bad` and `check-markers-bad` (the marker count of the
kit's decks).

Documents: `doc/specification.rst` (the plan and specification),
`doc/interface.rst` (ports and registers), `doc/design_review.rst`,
`doc/physical.rst` and `doc/floorplan.rst` (both levels' layouts),
`doc/checks.rst` (the layout checks across both levels),
`doc/integration.rst` (the integrator's guide), `tb/README.rst` (the bench),
`tests/README.rst` (the gate-level runs), `doc/eco.rst` (the ECO of
release 1.1) and `runs/` (run records).
