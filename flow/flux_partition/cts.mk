# Clock tree settings

# Build the tree without the memories, and repair in the hook
# The tree's own options stand with the tool calls. Repair after the tree
# runs in the hook, once the constraints are read against the tree.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = flow/flux_partition/cts_macros.tcl
export POST_CTS_TCL = flow/flux_partition/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = constraints/flux_partition_flow.sdc

# Hold into the memories needs a margin at the fast corner
export HOLD_SLACK_MARGIN = 0.1

# Keep margins for sign-off's extraction
# Sign-off reads the slow corner with 1.12 times the extracted capacitance.
# Its capacitance limit failed on a net that passes the repeater channel
# between the bands, which the router had left at the limit.
export SETUP_SLACK_MARGIN = 0.1
export CAP_MARGIN = 20
export SLEW_MARGIN = 15
