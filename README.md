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

**Release 1.1** is commit `18224e4`. It adds `TRIGGER.POLARITY` (bit 17
of partition offset 0x04), which makes the slope trigger fire on falling
slopes, as a metal-only ECO on the routed partition of release 1.0
(`doc/eco.rst`, `runs/2026-12-25-polarity-eco.rst`). The RTL, bench and
model changes are patches in `eco/`, which `make eco-source` applies to a
copy; `rtl/`, `tb/`, `model/` and the flow scripts of release 1.0 are
unchanged, and `make` still builds release 1.0 with its final DEF files
byte for byte those of release 1.0. The ECO adds, removes, moves and
resizes no cell: seven spares and one exclusive OR of the partition's own
logic are rewired on the metal layers. One `make signoff` from a clean
checkout of `18224e4`, cloned beside the project's folder so that the lock
comparison ran, rebuilt release 1.0, applied the ECO, and ended
**SIGNOFF PASS** under the release bars on all four configurations
(`signoff/flux_partition.toml`, `signoff/flux_readout.toml`,
`signoff/flux_partition_eco.toml`, `signoff/flux_readout_eco.toml`); all
26 steps, every own check included, passed in 105 minutes
(`runs/2026-12-25-release-1.1.rst`). Later commits change only documents
and run records. `make handoff` writes the views of release 1.1 under
`build/eco/handoff/`; what changes for an integrator is in
`doc/integration.rst` (Release 1.1): nothing at the pins, one more
register in partition scan chain 2.

**Release 1.0** is commit `ea745c5`, the last change to its layout, flow
and checks. Both levels ended **SIGNOFF PASS** under the release bars in
one `make signoff` from a clean checkout of `ea745c5`, and every own check
passed in that run (`runs/2026-12-25-release.rst`). To build release 1.0
alone, check out `ea745c5` and run `make signoff`; at `18224e4`,
`make gds-partition views-partition gds-top handoff-1.0` builds the same
layout and its views. `signoff/pending` is empty.

Both levels are built by `make` to a routed, filled GDS on the die of
3721.44 x 2763.18 um (10,283,009 um2, 1.347 : 1), which meets the outline
fixed at RTL freeze. The partition's layout comes from commit `050374e`;
the top's from commit `7b47413`, which places every port's buffer at its
pin (`runs/2026-12-25-port-buffers.rst`).

**RTL freeze** is declared at commit `2251cc9`. A later RTL change needs a
reason from a report, a review or a failing test. The one since then,
commit `92562f9`, holds the RTL's assertions off until their reset has been
seen at a clock edge, after the top's gatesim failed from a random start;
synthesis does not see it.

## Targets

Figures are those of release 1.1 and come from the clean-checkout run of
`make signoff` at commit `18224e4` (`runs/2026-12-25-release-1.1.rst`)
unless the run column names another; where release 1.0 differs, its figure
from the same run follows. `runs/table.rst` lists every run, and
`runs/signoff.csv` holds the recorded sign-off figures of all four
configurations.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| die outline | at most 10,300,000 um2, 1.25 to 1.35 : 1 | 3721.44 x 2763.18 um, 10,283,009 um2, 1.347 : 1 | `make check-die` |
| core clock, slow corner, 5% OCV, 200 ps uncertainty | 6.666 ns | partition +0.233 ns, top +0.280 ns (sign-off, every mode); flat +0.085 ns. Release 1.0: +0.223, +0.283 and +0.069 ns | sign-off runs, `make eco-check-flat-timing`, `make check-flat-timing` |
| hold, fast corner, 50 ps uncertainty | met | partition +0.058 ns, top +0.067 ns (sign-off); flat +0.031 ns; the same in both releases | as above |
| throughput | 2 samples a cycle a partition | 2.0 | bench `workload` |
| last sample to flux word | 33 cycles or fewer | 30 | bench `workload` |
| insertion delay, pin to any flop or memory | 5.1 ns at most | 4.394 ns | `make check-flat-timing`, slow corner |
| skew over both levels | 0.7 ns at most | 0.582 ns (0.548 ns on mean arrivals) | `make check-flat-timing`, slow corner |
| plain channel width | 40 um at most | 39.84 um | `make check-die` |
| starting utilization | 62% | die 62.9% of the placed design; partition 68.2% | `make check-die`, floorplan check |
| cells | 118,000 in all, 25,500 a partition | about 45,500 a partition without buffers and ties, about 8,100 at the top | partition placement, top synthesis |
| static IR drop, peak-workload power | partition 0.5%, top 1.1%, flat 2% at 1.25 times | partition 0.31% at 118.44 mW; top 0.83% at 499.58 mW (release 1.0: 499.57 mW); flat 1.44% and 1.24% (1.80% and 1.55% at 1.25 times) | sign-off runs, `make eco-check-flat-ir` |
| electrical limits | met | all four configurations pass | sign-off runs |
| global Metal2 density | 35% at least | 35.37% of the die with fill | the kit's density table in `make drc-top`, sign-off `drc` |
| antenna, DRC, LVS | clean, no waivers | all four configurations pass, on the ECO GDS for release 1.1; the stricter antenna reading flags no marker on the merged top of release 1.0, and was not run on that of release 1.1 | sign-off runs, `make antenna-strict-top` |
| decap | 4% of cell area a partition | 4.42% | `make check-die` |
| spare gates and scan flops | 1% of instances, within 150 um | 2.15%, 149.85 um | `make check-die` |
| coverage, lines and branches | 90% | pass in all four configurations | sign-off runs |
| mutants | 26 of 30, 14 of 20 in control | partition 26 of 30 and 17 of 20, top 30 of 30 and 19 of 20 | sign-off runs |
| scan shift through every chain at 25 MHz | no mismatch | passes; partition chain 2 is 1,470 registers long in release 1.1 (1,469) | `make eco-check-scan-shift`, `make check-scan-shift` |
| MBIST on the final netlist | passes | STATUS 0xA, MBIST_FAIL 0, at zero delay and with the layout's delays at the fast and slow corners, in both releases | `make eco-check-mbist-netlist eco-check-mbist-netlist-timed`, and the release 1.0 targets |
| four-state reset run | no unknown after reset | passes on the RTL and on the final netlists of both releases | `make eco-check-four-state-netlist check-four-state-netlist` |
| equivalence of the routed netlists | proved | release 1.1: the ECO partition's synthesis and layout equivalent to the patched RTL, and the layout to the synthesis register by register; release 1.0: both levels equivalent to the RTL | `make eco-equiv-partition`, `make equiv-partition equiv-top` |
| hand-off timing model | optimism within the uncertainty | worst setup +0.009 ns, hold +0.020 ns; with an `sg13g2_buf_4` on every input +0.004 ns and +0.018 ns (slow corner), in both releases | `make handoff` |
| hand-off GDS and LEF | one definition a cell; pins as in the GDS | pass in both releases; the partition's LEF of release 1.1 is byte for byte that of 1.0 | `make handoff` |
| `TRIGGER.POLARITY` (release 1.1) | falling pulses caught at 1 and missed at 0, rising ones missed at 1; a slope at THRESHOLD fires at 0 and not at 1, THRESHOLD - 1 fires at 1; bit 17 reads back and resets to 0; a change allowed in every state | passes on the patched RTL (sign-off `bench` of both ECO configurations) and in gatesim of the ECO netlists; with the layout's delays the register and decision parts pass at both corners (941 events), and the whole run on the same netlist (768 events, `runs/2026-12-25-release-1.1.rst`); with the flip input tied low the run fails with 340 errors | sign-off runs, `make eco-check-polarity-timed`, `make eco-check-polarity-timed-fault` |
| metal-only ECO | no cell added, removed, moved or resized; base layers kept | 0, 0, 0, 0; `frozen` passes 7 of 7 items against the released partition DEF; 32 nets rerouted | sign-off `frozen` and `goals` |
| trigger decision path (release 1.1) | met | +0.171 ns at the slow corner (release 1.0: +0.459 ns) | `build/eco/flux_partition/final/paths.after.slow.txt` |
| spares left after the ECO | the spare rule stands | 1,137 of 1,144 free; clusters within 149.85 um of every point | `make eco-check-die`, `spare_reach.py` |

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
  five TopMetal2 taps a rail; the floorplan was read against the
  requirements (`doc/design_review.rst`, cases 16 to 20);
- a load ECO on the routed partition, which extracts its wires and sizes
  up every driver above 90% of its limit at sign-off's scale; it cured the
  one net over its capacitance limit, so `signoff/pending` is empty
  (`runs/2026-12-24-closure.rst`);
- the flat skew, 0.582 ns: the top's register trees are built per spine
  strip so that no cluster spans a memory, and the clock gates are trimmed
  on the extracted wires after routing (`runs/2026-12-24-closure.rst`,
  `doc/floorplan.rst`);
- the router's own timer meets the partition's `mbist` mode, since its
  repair after the tree also runs under that mode's case analysis;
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
- the walk-request mutant of the trigger is now caught by the bench
  (`runs/2026-12-24-mutant-tests.rst`);
- every port's buffer stands at its pin, so the views' pin capacitance is
  a buffer's input and a short wire, and `make check-model` holds the
  views to the uncertainty with a board driver on every input too; the
  capture memory now leads its collar by 0.29 ns, near the plan's 0.3 ns
  (`runs/2026-12-25-port-buffers.rst`);
- CI stops at the top's final netlist, without the GDS fill.

Closed for release 1.1 (commit `18224e4`):
- `TRIGGER.POLARITY` in the specification (Slope trigger) and the interface
  document (Partition registers), with the reference model, the RTL and
  the bench as patches in `eco/`;
- the ECO plan read against the requirements (`doc/design_review.rst`,
  cases 21 to 24); the decision path's setup miss that the reading found
  is closed by flipping the decision in an exclusive OR beside its loads,
  and the polarity register is stitched into a scan chain;
- the ECO stage (`make eco-partition`): nets found by their function,
  seven spares and one exclusive OR rewired, an incremental route with 0
  router markers and 0 antenna violations, the metal fill laid again;
- both sign-off configurations of release 1.1 pass, with `[frozen]`
  counting no cell added, removed, moved or resized;
- the top of release 1.1 (`make eco-gds-top`), its flat timing, die
  figures and GDS cells, and its hand-off views with their checks
  (`make eco-handoff`);
- the gate-level checks of release 1.1 on the top's netlist with the ECO
  partition (`tests/eco_gate_checks.mk`): scan shift with partition chain
  2 one register longer, MBIST at zero delay and with the layout's delays,
  the four-state run, the polarity run's register and decision parts with
  the layout's delays at both corners, and equivalence of the ECO netlist to the patched
  synthesis and RTL, each with a broken copy that fails;
- CI applies the patches, runs the patched bench, the ECO's layout stage
  and its equivalence check;
- `make signoff` from a clean checkout of `18224e4` beside the project's
  folder: all four configurations SIGNOFF PASS under the release bars, the
  lock comparison run in each, and every own check passed
  (`runs/2026-12-25-release-1.1.rst`); `make handoff` writes the views of
  release 1.1;
- the whole polarity run with the layout's delays (about an hour a
  corner) passes at both corners on the final ECO netlist.

Open, or listed:
- the top's `[frozen]` table starts from the released top's netlist, not
  its database, because the sign-off command refuses a start that equals
  the final layout, which the top of release 1.1 keeps unchanged, and its
  reader stops on the layout flow's database; the top's placement, pins
  and base layers are kept by construction, not by that check;
- the partition's `[frozen]` table names no `except`, since the sign-off
  command refuses exceptions that match no change; the spares used are
  named in a comment of `signoff/flux_partition_eco.toml`;
- the timed polarity targets run the register and decision parts of the
  polarity run (about 20 minutes a corner); `make signoff` does not run
  the whole run, which passed on the same netlist outside that run;
- `tb/README.rst` and `model/README.rst` belong to the frozen sources and
  do not describe the polarity run; `doc/eco.rst` does;
- after the ECO, the farthest point of the partition from a free
  `sg13g2_and2_2` or `sg13g2_nand2_2` is 173 um (159 um in release 1.0);
  the spare clusters still reach every point within 149.85 um;
- the kit's decks beyond sign-off, run on the final merged top GDS
  (`runs/2026-12-25-kit-decks.rst`): the stricter antenna reading flags
  no marker; the main rules flag only the 10,240 off-grid Metal1 pin
  shapes that earlier runs traced to the kit's memory GDS; the extra
  rules flag six M2.c1 markers, all on the same two Via1 cuts of the kit's
  own row decoder inside the two-port memory; the design may not change
  the kit's memory layout, so these stay open; neither deck ran on the
  partition alone;
- one input, `sample_tvalid[3]`, keeps 708 um of wire on its pin, since
  the setup repair after the clock tree moved its buffer to its loads; its
  pin reads 0.155 pF, and the model check passes on it;
- seven mutants of the two draws survive the bench, though both draws pass
  their limits at both levels; their reasons are in
  `runs/2026-12-24-mutant-tests.rst`;
- the design has about 190,000 cells, against the specification's estimate
  of 118,000, because `LANES` stays at 2; each level stays inside its own
  cell limit (`doc/physical.rst`, cell count and lanes);
- flat setup holds +0.085 ns in release 1.1 (+0.069 ns in 1.0), on a
  path inside the partitions' trigger that the top's clock does not move;
- the kit's decks beyond sign-off ran on the merged top of release 1.0
  only, not on that of release 1.1;
- the partition's own Metal2 holds 35.27% with its fill, barely above the
  kit's 35% minimum; the whole die holds 35.37%;
- CI (`make check`) builds both levels through detailed routing and the
  top to its final database and netlist, and runs the function sign-off
  groups and the early checks, but not the top's GDS merge and fill (about
  10 minutes), the whole sign-off, the timed gate-level runs or the hand-off
  checks, to stay near 30 minutes; `make signoff` runs them all;
- the sign-off command's lock comparison reads N/A in a checkout outside
  the project's own folder, as in the clean-checkout run of release 1.0;
  the clean-checkout run of release 1.1 stood beside it and passed it.

## Using the repository

You need the sign-off command `signoff` (version 1.6d), the IHP SG13G2 kit
in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps they run.

| Command | Result |
| --- | --- |
| `make check` | every landing check, as CI runs it (the test command) |
| `make signoff` | both levels rebuilt to GDS with the hand-off views, the ECO of release 1.1 applied, the sign-off command on all four configurations under the release bars (each level's partition before its top, on 7 cores each, in the background beside the own checks), and every own check; `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv` instead |
| `make gds-partition views-partition gds-top` | both levels to GDS, with the partition's views |
| `make final-top` | the top to its final database, DEF and netlist, without the GDS |
| `make handoff` | the hand-off views of release 1.1 (GDS, LEF, Liberty, netlist, SPEF and SDC) under `build/eco/handoff/`, after those of release 1.0 under `build/handoff/`; each set after its `check-gds-cells` and `check-handoff-lef`, and the ECO applied on the way |
| `make handoff-1.0` | the hand-off views of release 1.0 alone, under `build/handoff/` |
| `make equiv-partition equiv-top` | equivalence of the netlists to the RTL |
| `make check-layout` | flat timing, die figures, the flat drop and the GDS cells of both levels (`doc/checks.rst`) |
| `make check-scan-shift check-mbist-netlist` | the gate-level runs of the final netlist (`tests/README.rst`) |
| `make check-mbist-netlist-timed check-four-state-netlist` | MBIST with the layout's delays at both corners, and the four-state run of the final netlist |
| `make check-model check-handoff-sdc` | the hand-off timing view against flat timing, and the stand-alone constraints |
| `make check-floorplan-top check-route` | the floorplan and routed-result checks |
| `make eco-source` | the sources of release 1.1: `eco/*.patch` applied to a copy under `build/eco/src/` |
| `make eco-partition eco-synth-partition` | the ECO on the released partition, with its GDS, views, timing, spare reach and changed paths, and the synthesis of the patched RTL |
| `make eco-gds-top eco-handoff` | the top of release 1.1 and its hand-off views under `build/eco/handoff/`, once the ECO partition is built |
| `make eco-check-layout` | flat timing, die figures, the flat drop and the GDS cells with the ECO partition |
| `make eco-check-scan-shift eco-check-mbist-netlist-timed eco-check-polarity-timed eco-equiv-partition` | the gate-level and equivalence checks of release 1.1 (`tests/README.rst`) |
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
`tests/README.rst` (the gate-level runs) and `runs/` (run records).
