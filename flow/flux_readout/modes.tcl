# Timing modes of the layout behind the clock tree

# Time the layout's own constraints as the first mode
# The first mode named takes the place of the default one and drops its
# constraints, which the layout SDC then gives again against the tree.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Add scan shift at both corners, so that repair sees its hold paths
# In shift the APB domain runs from core_clk through the mux, and the chains
# cross between it and the core registers, which no other mode times.
# The scenes come first, so that the port budgets of this mode count from
# its own clock arrivals.
set_mode scan_shift
define_scene scan_slow -mode scan_shift -liberty $::env(SLOW_LIB_FILES)
define_scene scan_fast -mode scan_shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode scan_shift [file join [file dirname [info script]] layout_scan_shift.sdc]
set_propagated_clock [all_clocks]
set_mode func
