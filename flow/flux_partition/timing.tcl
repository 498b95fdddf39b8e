# Timing at one corner

source flow/flux_partition/corner.tcl
read_db $::env(DATABASE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set routed [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"}]

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/flux_partition/kit_vias.tcl

# Extract the routed wires, or estimate them from the placement
if {$routed} {
  set spef [file rootname $::env(REPORT)].spef
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef

  # Read the capacitance as sign-off does at this corner
  # The file keeps the extracted capacitance, which flat timing scales itself.
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "timing: the extracted wires have no capacitance unit of 1 PF"
  }
  set channel [open $spef.scaled w]
  puts -nonewline $channel $text
  close $channel
  read_spef $spef.scaled
  file delete $spef.scaled
  set wires "extracted parasitics, propagated clocks"
} else {
  estimate_parasitics -placement
  set wires "placement parasitics"
}

# Read the constraints, against the tree once it is built
# The port budgets count from the mean clock arrival, which the constraints
# read with the wires in place.
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc constraints/flux_partition_$mode.sdc
if {$routed} {
  set_propagated_clock [all_clocks]

  # Read the wires again, since a load that the constraints set after them
  # is timed wrongly until then
  read_spef $spef
}

# Write the summary first, then the worst paths of each group
proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}
set report [open $::env(REPORT) w]
puts $report "corner $corner, mode $mode, $wires"
puts $report "worst setup slack [ns [sta::worst_slack_cmd max]] ns"
puts $report "total negative setup slack [ns [sta::total_negative_slack_cmd max]] ns"
puts $report "hold worst slack [ns [sta::worst_slack_cmd min]] ns"
puts $report "hold total negative slack [ns [sta::total_negative_slack_cmd min]] ns"

# Sum up the tree at the registers and at the memories
# Each memory is compared with the registers of its own wrapper, which take
# its read data.
if {$routed} {
  proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    foreach line [split $text \n] {
      if {[string match "(core_clk ^)*" $line] && [regexp { r ([0-9.-]+):([0-9.-]+)} $line -> early late]} {
        return [expr {($early + $late) / 2.0}]
      }
    }
    return ""
  }
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      set time [arrival $pin]
      if {$time ne ""} {
        dict set registers [get_full_name $cell] $time
      }
    }
  }
  set times [dict values $registers]
  puts $report [format "clock at %d registers from %.3f to %.3f ns, mean %.3f ns" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $memory]
    set prefix [string range $name 0 [string last . $name]]
    set own [dict values [dict filter $registers key "$prefix*"]]
    set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    set time [arrival [get_pins $name/A_CLK]]
    puts $report [format "memory %s clocked at %.3f ns, %.3f ns ahead of its read registers" $name $time [expr {$mean - $time}]]
  }
}

foreach {group count} {core_clk 10 asynchronous 3} {
  with_output_to_variable paths {
    report_checks -path_delay max -path_group $group -group_path_count $count -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3
  }
  puts $report $paths
}
with_output_to_variable paths {
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
puts $report $paths
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 40 -format end -digits 3
}
puts $report $paths
close $report
