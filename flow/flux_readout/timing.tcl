# Placed top timing at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(VIEWS)/flux_partition_$corner.lib
read_db $::env(DATABASE)
read_sdc constraints/flux_readout_func.sdc
source flow/flux_readout/layer_rc.tcl
estimate_parasitics -placement

# Write the summary first, then the worst paths
# The timer's own figures are in seconds.
proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}
set report [open $::env(REPORT) w]
puts $report "corner $corner, functional mode, placement parasitics, ideal clocks"
puts $report "worst setup slack [ns [sta::worst_slack_cmd max]] ns"
puts $report "total negative setup slack [ns [sta::total_negative_slack_cmd max]] ns"
puts $report "hold worst slack [ns [sta::worst_slack_cmd min]] ns"
puts $report "hold total negative slack [ns [sta::total_negative_slack_cmd min]] ns"
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
puts $report $paths
with_output_to_variable paths {
  report_checks -path_delay min -group_path_count 5 -digits 3
}
puts $report $paths
close $report
