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
