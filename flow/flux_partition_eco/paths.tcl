# Slack of the paths that the polarity ECO changes

source flow/flux_partition/corner.tcl
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/flux_partition/kit_vias.tcl
set mode $::env(MODE)

# Read the stage's extracted wires at sign-off's scale for the corner
set channel [open $::env(SPEF)]
set text [read $channel]
close $channel
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
  error "paths: the extracted wires have no capacitance unit of 1 PF"
}
set scaled [file join $::env(WORK) [file tail $::env(SPEF)].scaled]
set channel [open $scaled w]
puts -nonewline $channel $text
close $channel
read_spef $scaled
set ::clock_tree_built 1
read_sdc constraints/flux_partition_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $scaled
file delete $scaled

# Endpoints of the change, as far as the database holds them
set endpoints [dict create \
  "lane_fire\[0\]" {u_trigger_fit.lane_fire[0]$_DFFE_PP0P_/D} \
  "lane_fire\[1\]" {u_trigger_fit.lane_fire[1]$_DFFE_PP0P_/D} \
  "cfg_rdata\[17\]" {u_partition_config.cfg_rdata[17]$_DFFE_PP0P_/D}]
set polarity [get_nets -quiet u_partition_config.trigger_polarity]
if {[llength $polarity]} {
  foreach pin [get_pins -of_objects $polarity -filter "direction == output"] {
    dict set endpoints "polarity register" "[get_full_name [get_cells -of_objects $pin]]/D"
  }
}

set report [open $::env(REPORT) w]
puts $report "corner $corner, mode $mode"
dict for {label name} $endpoints {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "paths: no pin $name"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $report [format "%-18s setup %7.3f ns, hold %7.3f ns" $label $setup $hold]
}
# Slack at the output of every spare in use
foreach cell [get_cells spare_*] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[string match "sg13g2_tie*" [get_property $cell ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
      puts $report [format "%-18s setup %7.3f ns, hold %7.3f ns at %s (%s)" "spare output" \
        [get_property $pin slack_max] [get_property $pin slack_min] [get_full_name $pin] [get_property $cell ref_name]]
    }
  }
}
with_output_to_variable paths {
  report_checks -path_delay max -to [get_pins [dict get $endpoints "lane_fire\[0\]"]] -fields {slew cap fanout} -digits 3
}
puts $report $paths
close $report
