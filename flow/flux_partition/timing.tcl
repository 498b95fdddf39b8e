# Placed timing at one corner

source flow/flux_partition/corner.tcl
read_db $::env(DATABASE)
read_sdc constraints/flux_partition_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Write the summary first, then the worst paths of each group
proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}
set report [open $::env(REPORT) w]
puts $report "corner $corner, functional mode, placement parasitics"
puts $report "worst setup slack [ns [sta::worst_slack_cmd max]] ns"
puts $report "total negative setup slack [ns [sta::total_negative_slack_cmd max]] ns"
puts $report "hold worst slack [ns [sta::worst_slack_cmd min]] ns"
puts $report "hold total negative slack [ns [sta::total_negative_slack_cmd min]] ns"
foreach {group count} {core_clk 10 asynchronous 3} {
  with_output_to_variable paths {
    report_checks -path_delay max -path_group $group -group_path_count $count -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3
  }
  puts $report $paths
}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 40 -format end -digits 3
}
puts $report $paths
close $report
