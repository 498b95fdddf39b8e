# Global-route congestion and timing of the placed partition

source flow/flux_partition/corner.tcl
read_db $::env(DATABASE)
read_sdc constraints/flux_partition_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/flux_partition/fastroute.tcl

# Route globally in a scratch session, so the placed database stays as it is
global_route -congestion_report_file $::env(REPORT).markers -allow_congestion
estimate_parasitics -global_routing

set report [open $::env(REPORT) w]
puts $report "corner $corner, functional mode, global-route parasitics"
puts $report "worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $report "total negative setup slack [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
close $report
