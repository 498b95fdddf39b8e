# Timing view of the top at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
puts "handoff timing: $corner corner"

# Read the corner's libraries and the final layout
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(VIEWS)/flux_partition_$corner.lib
read_db $::env(DATABASE)

# Read the corner's wires
set spef $::env(SPEF)
read_spef $spef

# Read the functional constraints against the tree, without port drivers
# A driving cell on the clock port would enter every arc of the view, and
# one on a data port would stand in the integrator's own driver.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_sdc constraints/flux_readout_func.sdc
set_propagated_clock [all_clocks]

# Check that no port has a driver
set held $::env(OUT)/flux_readout_$corner.held.sdc
write_sdc $held
set channel [open $held]
set drivers [regexp -all -line {^set_driving_cell} [read $channel]]
close $channel
file delete $held
if {$drivers} {
  error "handoff timing: $drivers ports keep a driving cell"
}

# Read the wires again, since a load set after them is timed wrongly until then
read_spef $spef

# Leave the source latency to the integrator
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name flux_readout_$corner $::env(OUT)/flux_readout_$corner.lib
puts "handoff timing: wrote $::env(OUT)/flux_readout_$corner.lib"
