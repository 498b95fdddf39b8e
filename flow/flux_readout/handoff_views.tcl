# Abstract and timing view of the top at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(VIEWS)/flux_partition_$corner.lib
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Extract the routed wires
set spef $::env(OUT)/flux_readout_$corner.spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $spef

# Time the functional mode against the built tree
set ::clock_tree_built 1
read_sdc constraints/flux_readout_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name flux_readout_$corner $::env(OUT)/flux_readout_$corner.lib

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/flux_readout.lef
  write_verilog $::env(OUT)/flux_readout.v
}
