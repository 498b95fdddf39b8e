# Repair after the tree

source flow/flux_partition/macro_clocks.tcl
global_connect

# Time the ports against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints read once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper

# Repair setup in mbist as well
# With the mode's case analysis the router's timer adds a delay for gate
# inputs that switch together, so some CORDIC stages read slower in mbist
# than in func. Paths that the case analysis stops go untimed here, so the
# repair may not size down or take out buffers, and the case analysis comes
# off again after it.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_enable]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_size_down -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports bist_enable]
unset_case_analysis [get_ports test_mode]
detailed_placement

# Hang the memories again on the repaired tree
# Repair moves the registers behind the trigger unit's clock gate later by
# up to 0.15 ns, which the first taps do not follow.
source flow/flux_partition/macro_clocks.tcl
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
