# Delays of one level in one mode

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode scan_shift
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Read the cells, the macros and, at the top, the partition's view
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
if {$level eq "flux_partition"} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
} else {
  read_liberty $::env(VIEWS)/flux_partition_$corner.lib
}
read_db $::env(DATABASE)

# Extract the routed wires
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# Time the mode with the built tree
set ::clock_tree_built 1
read_sdc constraints/${level}_${mode}.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write every arc, also those that the mode holds constant
write_sdf -no_timestamp -compute_unused_arcs $::env(SDF)
