# Stand-alone constraints read with the hand-off views alone

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sdc $::env(SDC)
puts "handoff sdc: [file tail $sdc] at the $corner corner"
set failures {}

# Accept plain SDC commands only
# Each command must be one of the constraint commands below, with no
# variable and no command substitution other than an object query outside
# braced names, so that any timer reads it with nothing but the views.
set allowed {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
  set_driving_cell set_load set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path}
set queries {get_ports get_pins get_clocks get_cells get_nets list}
set channel [open $sdc]
set command ""
set commands 0
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set text [string trim [regsub -all {\\\n} $command " "]]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  incr commands
  set name [lindex [split $text] 0]
  set bare [regsub -all {\{[^{}]*\}} $text {}]
  if {$name ni $allowed} {
    lappend failures "not a plain SDC command: [string range $text 0 80]"
  } elseif {[string first "\$" $bare] >= 0} {
    lappend failures "a variable in: [string range $text 0 80]"
  } else {
    foreach {- query} [regexp -all -inline {\[(\S+)} $bare] {
      if {$query ni $queries} {
        lappend failures "a command other than an object query, $query, in: [string range $text 0 80]"
      }
    }
  }
}
close $channel
if {!$commands} {
  lappend failures "no command in $sdc"
}

# Read the kit's libraries and the hand-off views
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(NETLIST)
link_design flux_readout

# Read the wires and the constraints, and keep every message
proc quietly {label script} {
  global failures
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    lappend failures "$label stopped: $error"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend failures "$label: $line"
    }
  }
}
quietly "SPEF" [list read_spef $::env(SPEF)]
quietly "SDC" [list read_sdc $sdc]

# Count the drivers of a net with loads that carry no wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  lappend failures "no count of annotated drivers in: $text"
  set listed 0
}
set unannotated 0
set open 0
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  } else {
    incr open
  }
}
if {$unannotated || $unannotated + $open < $listed} {
  lappend failures "$unannotated drivers of a net with loads carry no wires ($listed listed)"
}

# Time the mode
proc worst {side} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    return ""
  }
  return $slack
}
set setup [worst max]
set hold [worst min]
if {$setup eq "" || $hold eq ""} {
  lappend failures "no constrained path to time"
}

# Write the verdict
set report [open $::env(REPORT) w]
set summary "[file tail $sdc]: $commands commands, setup worst $setup ns, hold worst $hold ns, $open open outputs"
foreach line [concat [list $summary] [lmap failure $failures {format "FAIL  %s" $failure}]] {
  puts $report $line
  puts $line
}
close $report
if {[llength $failures]} {
  puts "handoff sdc: [llength $failures] faults in [file tail $sdc]"
  exit 1
}
