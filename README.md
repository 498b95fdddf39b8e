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

The design is **not signed off**. Both levels are built by `make` to a
routed, filled GDS, and each has had a whole run of the sign-off command.
The open items are listed below and in `signoff/pending`.

**RTL freeze** is declared at commit `2251cc9`. Every later commit changes
the bench, the constraints, the layout or the documents only. A later RTL
change needs a reason from a report, a review or a failing test.

## Targets

Figures come from commit `0f6d8c1` (partition sign-off run 3 from `a52aefa`, top sign-off run from `231ad00`; the layouts are the same) and the layouts that it builds, unless
the run column names another. `runs/table.rst` lists every run, and
`runs/signoff.csv` holds the figures of the recorded sign-off runs.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 200 ps uncertainty | 6.666 ns | partition +0.434 ns, top +0.441 ns (sign-off, every mode); flat +0.155 ns | partition and top sign-off runs, `make check-flat-timing` |
| hold, fast corner, 50 ps uncertainty | met | partition +0.054 ns, top +0.058 ns (sign-off); flat +0.032 ns | as above |
| throughput | 2 samples a cycle a partition | 2.0 | bench `workload` |
| last sample to flux word | 33 cycles or fewer | 30 | bench `workload` |
| insertion delay, pin to any flop or memory | 5.1 ns at most | 4.232 ns | `make check-flat-timing`, slow corner |
| skew over both levels | 0.7 ns at most | 0.688 ns (late arrivals; 0.619 ns on mean arrivals) | `make check-flat-timing`, slow corner |
| plain channel width | 40 um at most | 39.84 um | `make check-die` |
| starting utilization | 62% | partition 62.6%; whole die 58.1% placed | floorplan check, `make check-die` |
| cells | 118,000 in all, 25,500 a partition | 45,466 a partition without buffers and ties, 8,119 at the top | partition placement, top synthesis |
| static IR drop, partition | 0.5% | 0.11% | partition sign-off run |
| static IR drop, top | 1.1% | 1.62% on VDD, 1.53% on VSS, open | top sign-off run |
| static IR drop, flat with the TopMetal1 leg | 1.6% at the workload, 2% at 1.25 times | 2.62% on VDD, 2.44% on VSS (3.28% and 3.05% at 1.25 times), open | `make check-flat-ir` |
| spare gates and scan flops | 1% of instances, within 150 um | 2.17%, 149.85 um | `make check-die` |
| decap | 4% of cell area a partition | 4.42% | `make check-die` |
| antenna, density, DRC, LVS | clean, no waivers | partition clean; top clean (sign-off DRC and LVS pass; the kit deck alone flags 10,240 off-grid corners inside the kit memory GDS) | sign-off runs |
| partition power at the workload | estimate 75 to 100 mW a partition | 113.6 mW | partition sign-off run |
| coverage, lines and branches | 90% | top 99.87% and 99.38%, partition 99.78% and 99.74% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | top 30 and 19, partition 26 and 15 | sign-off mutants |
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
  channel widths, decap share and spare reach, the scan shift and MBIST runs
  of the final flat netlist and the four-state reset run.

Open (each miss stands in `signoff/pending`):
- the top's static drop, 1.62% on VDD and 1.53% on VSS against 1.1%, and
  the flat drop with the partitions' TopMetal1 leg, 2.62% against 1.6%; the
  taps sit on the north and south edges only;
- gatesim of the top's synthesized netlist from one random start: an RTL
  assertion of the partition's event divider fires at the first clock edge
  before the partition's reset has acted; the final netlist passes;
- the router's own timer reads the partition's `mbist` setup 0.126 ns short
  at the slow corner, where sign-off reads +0.434 ns;
- the top's whole sign-off run therefore ends SIGNOFF FAIL on ir and
  gatesim, with every other group passing; the partition's run ends
  SIGNOFF PASS.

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

Each own check has a target that feeds it a bad input and must fail:
`check-flat-timing-bad`, `check-die-bad`, `check-flat-ir-bad`,
`check-scan-shift-fault` and `check-mbist-netlist-fault`.

Documents: `doc/specification.rst` (the plan and specification),
`doc/interface.rst` (ports and registers), `doc/design_review.rst`,
`doc/physical.rst` and `doc/floorplan.rst` (both levels' layouts),
`doc/checks.rst` (the layout checks across both levels),
`doc/integration.rst` (hand-off notes), `tb/README.rst` (the bench),
`tests/README.rst` (the gate-level runs) and `runs/` (run records).
