# Repairs on the global routes

# Repair setup in mbist as well
# The repair in mbist after the tree reads placement wires, and the routed
# CORDIC stages came out 0.4 ns slower under the mode's case analysis, so
# the repair is made again on the global routes. As after the tree, it may
# not size down or take out buffers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_enable]
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_size_down -skip_buffer_removal
detailed_placement
global_route -end_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports bist_enable]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Keep a margin under the antenna ratios, since detailed routes come out longer
repair_antennas -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
