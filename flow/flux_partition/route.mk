# Routing settings

# Read the constraints against the tree, then repair antennas with a margin
export PRE_GLOBAL_ROUTE_TCL = flow/flux_partition/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/flux_partition/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# Place decap before detailed routing
export PRE_DETAIL_ROUTE_TCL = flow/flux_partition/pre_detail_route.tcl

# Fill the rows with plain fill cells after routing
# Decap cells were placed before routing, since after it they break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
