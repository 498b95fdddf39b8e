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

![Placed top level](runs/flux_readout_placed.png)

The design is **not signed off**. It is at the trial-netlist stage: both
levels are placed at full size and the bench passes on the RTL.

## Targets

Figures come from commit `COMMIT` and the runs named in `runs/table.rst`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, slow corner with 5% OCV | 150 MHz (6.666 ns) | TBD | TBD |
| throughput | 2 samples a cycle a partition | 2.0 | bench `workload` |
| last sample to flux word | 33 cycles or fewer | 30 | bench `workload` |
| insertion delay, skew | 5.1 ns, 0.7 ns | not measured yet | |
| plain channel width | 40 um at most | 36.88 um | top placement |
| starting utilization | 62% | TBD | partition placement |
| static IR drop | 2% at 1.25 times the peak power | not measured yet | |
| decap | 4% of cell area a partition | not measured yet | |
| spare gates and scan flops | 1% of instances, 150 um | not measured yet | |
| antenna, fill, DRC, LVS | clean, no waivers | not run yet | |
| MBIST on the final netlist | passes | RTL only | bench `mbist` |

## Status

Closed:
- specification, interface, review table and reference model;
- RTL of every unit, and the self-checking bench with its ten runs, which
  pass on the RTL;
- constraints of both levels in three modes;
- synthesis, floorplan, power grid, scan-flop swap and placement of both
  levels at full size;
- equivalence of the synthesized and placed netlists to the RTL.

Open items stand in `signoff/pending`.

## Using the repository

You need the sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis, layout, simulation
and equivalence tools that `tools/README.rst` lists with their versions.

| Command | Result |
| --- | --- |
| `make check` | every landing check, as CI runs it (the test command) |
| `make place-partition place-top` | both levels through placement |
| `make equiv-partition equiv-top` | equivalence of the netlists to the RTL |
| `make signoff-function` | the sign-off command's function checks on both levels |

Documents: `doc/specification.rst` (the plan and specification),
`doc/interface.rst` (ports and registers), `doc/design_review.rst`,
`doc/physical.rst` and `doc/floorplan.rst` (both levels' layouts),
`doc/integration.rst` (hand-off), `runs/` (run records).
