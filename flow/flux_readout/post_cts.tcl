# Repair after the tree

source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement

# Time the ports against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints read once the tree stands.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
