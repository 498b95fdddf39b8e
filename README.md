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

The design is **not signed off**. Both levels are routed at full size, the
partition has had two whole sign-off runs, and the top has none yet. RTL freeze
has not been declared.

## Targets

Figures come from commit `1ed0bc7`, rebuilt from a clean checkout by the
landing checks, unless the run column names another run. `runs/table.rst`
lists every run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 200 ps uncertainty | 6.666 ns | partition +0.504 ns (sign-off, every mode), router reads -0.074 ns in mbist; top +0.157 ns func (router) | partition sign-off run 2, router's extracted timing |
| hold, fast corner, 50 ps uncertainty | met | partition +0.090 ns (sign-off), top +0.044 ns (router) | partition sign-off run 2, router's extracted timing |
| throughput | 2 samples a cycle a partition | 2.0 | bench `workload` |
| last sample to flux word | 33 cycles or fewer | 30 | bench `workload` |
| insertion delay | 5.1 ns at most | 4.543 ns (estimate from the partition's views) | top clock report |
| skew over both levels | 0.7 ns at most | 1.226 ns (estimate), open | top clock report |
| plain channel width | 40 um at most | 39.84 um | floorplan check |
| starting utilization | 62% | 62.6% | floorplan check |
| cells | 118,000 in all, 25,500 a partition | 45,466 a partition without buffers and ties, 2,244 top flops | partition placement |
| static IR drop, partition share | 0.5% | passes the sign-off command's limit | partition sign-off run |
| spare gates and scan flops | 1% of instances, within 150 um | 2.2%, 149.99 um | partition placement |
| decap | 4% of cell area a partition | not yet measured | |
| antenna, density, DRC, LVS | clean, no waivers | partition clean; top not run | partition sign-off run 2 |
| partition power at the workload | estimate 75 to 100 mW a partition | 114.6 mW | partition sign-off run 2 |
| MBIST on the final netlist | passes | RTL and the partition's gate-level runs | bench `mbist`, partition sign-off run |

## Status

Closed:
- specification, interface document, review table and reference model;
- RTL of every unit at `LANES` = 2, with all 30 memories;
- the self-checking bench (ten runs, about 6 s) passes on the RTL, with
  coverage and the top's mutant draw passing;
- constraints of both levels in the modes `func`, `scan_shift` and `mbist`;
- both levels synthesized, floorplanned, scan-swapped and stitched, placed,
  clock-tree built, routed without router markers, and the partition filled
  and streamed to GDS;
- equivalence of the synthesized and routed netlists of both levels to the
  RTL;
- the four-state reset check, which passes on the RTL.

Open (each miss stands in `signoff/pending`):
- the partition's mutant draw catches 25 of 30 against a bar of 85%;
- the router's timer reads the partition's `mbist` setup 0.074 ns short at
  the slow corner, where the sign-off timer reads +0.504 ns;
- the partition's whole sign-off run 2 failed on bench (the `mbist` run of
  a bench revision that is not committed), on gatesim, and on coverage
  and mutants, which could not run; the partition's layout, timing and
  deck groups all passed;
- skew over both levels, 1.226 ns against 0.7 ns, is estimated from the
  views and not yet measured flat;
- a whole sign-off run of the top, the top's GDS merge and fill, the flat
  timing, flat IR drop, decap share and scan shift scripts, and RTL freeze.

## Using the repository

You need the sign-off command `signoff` (version 1.6d), the IHP SG13G2 kit
in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
their versions and the steps they run.

| Command | Result |
| --- | --- |
| `make check` | every landing check, as CI runs it (the test command) |
| `make place-partition place-top` | both levels through placement |
| `make gds-partition views-partition route-top` | the partition to GDS and views, the top through routing |
| `make equiv-partition equiv-top` | equivalence of the netlists to the RTL |
| `make check-floorplan-top check-route` | the floorplan and routed-result checks |
| `make signoff-function` | the sign-off command's function checks on both levels |

Documents: `doc/specification.rst` (the plan and specification),
`doc/interface.rst` (ports and registers), `doc/design_review.rst`,
`doc/physical.rst` and `doc/floorplan.rst` (both levels' layouts),
`doc/integration.rst` (hand-off notes), `tb/README.rst` (the bench), and
`runs/` (run records).
