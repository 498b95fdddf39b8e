# flux_partition: the specification's limits for one partition
kind = "block"
kit = "ihp-sg13g2"
cells = 51000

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

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true
