# flux_readout: the specification's limits for the top level
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "sample_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ramp_start"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "flux_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "event_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 1.1

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_flux_latency_cycles"
max = 33

# Outline fixed at RTL freeze: 62% starting utilization of the frozen design's
# placed area (6,295,524 um2) gives a core of 10,154,071 um2, and with the
# pin and tap margins a die of about 3,653 x 2,817 um at 1.3:1.
[[goal]]
figure = "die_area_um2"
max = 10300000
