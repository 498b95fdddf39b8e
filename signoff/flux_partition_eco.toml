include = "signoff/flux_partition.limits.toml"
design = "build/eco/src/designs/flux_partition.json"

[files]
synth = "build/eco/flux_partition/synth/flux_partition.v"
def = "build/eco/flux_partition/final/flux_partition.def"
gds = "build/eco/flux_partition/final/flux_partition.gds"


# Release 1.1 is a metal-only change of the released partition
# Only connections and wires change. The seven spares that carry the
# polarity (spare_75_0, spare_75_9, spare_75_4, spare_75_3, spare_75_8,
# spare_44_2 and spare_44_6) and the exclusive OR _44242_ that flips the
# trigger decision keep their places, sizes and clocks, so they break none
# of the kept items and need no exception: the sign-off command refuses an
# exception that matches no change.
[frozen]
start = "build/flux_partition/final/flux_partition.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/flux_partition_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/flux_partition_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/flux_partition_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Power over the span of the workload in which every record is open, which the
# bench prints
[power]
from_ns = "records_open_from_ns"
to_ns = "records_open_to_ns"

# Port budgets of the partition, which registers every input and output at its pins
[[timing.port]]
name = "sample_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "flux_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "event_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Synthesis restructures the CORDIC stage registers; the equivalence check
# of the routed netlist against the RTL proves the whole partition equal.
[[retimed]]
registers = ["u_phase_cordic_0.*", "lane_1.u_phase_cordic.*", "u_flux_cordic_0.*", "lane_1.u_flux_cordic.*"]
reason = "synthesis merges and rewrites the CORDIC stage registers; the equivalence check of the routed netlist proves the partition equal to the RTL"

# Coverage exclusions
[[coverage.exclude]]
module = "event_queue"
text = ["end else if (drop_total > PENDING_MAX) begin"]
reason = "the pending drop count never passes 17 against a limit of 63: a flush adds at most 16 once per MBIST start, and a full queue adds one a cycle while one a cycle is paid out"
