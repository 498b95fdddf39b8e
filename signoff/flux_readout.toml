include = "signoff/flux_readout.limits.toml"
design = "design.json"

[files]
synth = "build/flux_readout/synth/flux_readout.v"
def = "build/flux_readout/final/flux_readout.def"
gds = "build/flux_readout/final/flux_readout.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "flux_partition"
lef = "build/flux_partition/views/flux_partition.lef"
gds = "build/flux_partition/final/flux_partition.gds"
lib = { slow = "build/flux_partition/views/flux_partition_slow.lib", typical = "build/flux_partition/views/flux_partition_typ.lib", fast = "build/flux_partition/views/flux_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/flux_readout_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/flux_readout_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/flux_readout_mbist.sdc"]

# Power over the span of the workload in which every record is open, which the
# bench prints
[power]
from_ns = "records_open_from_ns"
to_ns = "records_open_to_ns"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset of the APB address is ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Test ports, and the budgets of every port in scan shift
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "sample_*"
modes = ["scan_shift"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = "ramp_start"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "flux_*"
modes = ["scan_shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "event_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "apb_*"
modes = ["scan_shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "mbist_*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "core_rst_n"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "presetn"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_test_control.u_core_reset.stage_1", "u_test_control.u_core_reset.stage_2"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_test_control.u_apb_reset.stage_1", "u_test_control.u_apb_reset.stage_2"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_control.u_core_reset.stage_2"]
to = ["u_apb_bridge.u_core_ready_sync.stage_1"]
reason = "the APB side sees whether the core domain is out of reset through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_run"]
to = ["u_test_control.u_run_sync.stage_1"]
reason = "the MBIST start pin is asynchronous to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_core_bridge.acknowledge"]
reason = "four-phase request and acknowledge between pclk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_addr", "u_apb_bridge.request_wdata"]
to = ["u_core_bridge.access_write", "u_core_bridge.access_addr", "u_core_bridge.access_wdata"]
reason = "held while the request is high and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core_bridge.response_rdata", "u_core_bridge.response_error"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "held while the acknowledge is high and taken once the synchronized acknowledge is seen"

[[crossing]]
scheme = "other"
from = ["u_apb_bridge.*", "u_test_control.u_apb_reset.*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "a scan chain that ends on an APB register or a stage of the APB reset synchronizer, read only in scan shift, where pclk is taken from core_clk and the synchronizer is bypassed; which register ends it follows from the stitch by location"

# Coverage exclusions
[[coverage.exclude]]
module = "apb_bridge"
text = ["default: begin"]
reason = "the state register holds one of its three encodings from reset on, so the fourth code that this arm catches never occurs"

[[coverage.exclude]]
module = "core_bridge"
text = ["default: begin"]
reason = "the state register holds one of its five encodings from reset on, so the three unused codes that this arm catches never occur"

[[coverage.exclude]]
module = "mbist_controller"
text = ["default: begin"]
reason = "the state register holds one of its five encodings from reset on, so the three unused codes that this arm catches never occur"

[[coverage.exclude]]
module = "event_queue"
text = ["end else if (drop_total > PENDING_MAX) begin"]
reason = "the pending drop count never passes 17 against a limit of 63: a flush adds at most 16 once per MBIST start, and a full queue adds one a cycle while one a cycle is paid out"
