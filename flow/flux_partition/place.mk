# Placement settings

export PLACE_DENSITY = 0.70

# Stitch the chains after global placement, then add the spares
export POST_GLOBAL_PLACE_TCL = flow/flux_partition/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/flux_partition/spares.tcl
