# Global routing set-up

# Read the constraints against the built tree
# The port budgets count from the mean clock arrival, read on the placed
# wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

source flow/flux_partition/fastroute.tcl
