# Timing of a stage in one mode at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(VIEWS)/flux_partition_$corner.lib
read_db $::env(DATABASE)
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/flux_readout_$mode.sdc
set_propagated_clock [all_clocks]
source flow/flux_readout/layer_rc.tcl

# Estimate or extract the wires as far as the stage has them
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    source [file join [file dirname [info script]] extraction.tcl]
    read_extraction [file rootname $::env(REPORT)] [dict create {} [dict get {slow 1.12 fast 0.88} $corner]]
  }
}

# Write the summary first, then the worst paths
# The timer's own figures are in seconds.
proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}
set report [open $::env(REPORT) w]
puts $report [format "%-10s %-4s setup worst %7s ns, total %8s ns; hold worst %7s ns, total %8s ns (%s)" \
  $mode $corner [ns [sta::worst_slack_cmd max]] [ns [sta::total_negative_slack_cmd max]] \
  [ns [sta::worst_slack_cmd min]] [ns [sta::total_negative_slack_cmd min]] $::env(PARASITICS)]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
puts $report $paths
with_output_to_variable paths {
  report_checks -path_delay min -group_path_count 10 -digits 3
}
puts $report $paths
with_output_to_variable checks {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $report $checks
close $report
