# Stand-alone constraints of one mode at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(MODE)
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set source constraints/flux_readout_$mode.sdc
puts "handoff constraints: $mode at the $corner corner"

# Read the corner's libraries, the final layout and its wires
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(VIEWS)/flux_partition_$corner.lib
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write them back as the timer holds them
set dump [file rootname $::env(OUT)].held.sdc
write_sdc $dump
set channel [open $dump]
set text [read $channel]
close $channel
file delete $dump

# Read the early or late arrival of a clock's rising edge at a pin
proc arrival {clock pin side} {
  global arrivals
  if {![info exists arrivals($clock,$pin)]} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp -line "^\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "handoff constraints: no rising arrival of $clock at $pin in: $text"
    }
    set arrivals($clock,$pin) [list $early $late]
    puts "handoff constraints: $clock at $pin, early $early ns, late $late ns"
  }
  lindex $arrivals($clock,$pin) [expr {$side eq "late"}]
}

# Sort the held constraints into groups
# An input delay with a reference pin counts from the pin's late arrival
# for -max and its early one for -min, as the timer reads it, so that
# arrival is added. An output delay is taken from the early arrival for
# -max and the late one for -min. The timer would credit the common part
# of the reference register's tree and the launching one's, which the
# integrator's capture register does not share. Ports that share a command
# are gathered into one.
set sections {clocks {} exceptions {} environment {} drivers {} loads {}}
set shifted {}
set commands [regsub -all {\\\n\s*} $text { }]
foreach line [split $commands \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || [string match current_design* $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay( -reference_pin \[get_pins \{(.+)\}\])? \[get_ports \{(\S+)\}\]$} \
      $line -> kind delay clock side - pin port]} {
    if {$pin ne "" && $kind eq "input"} {
      set shift [arrival $clock $pin [dict get {max late min early} $side]]
    } elseif {$pin ne ""} {
      set shift [expr {-[arrival $clock $pin [dict get {max early min late} $side]]}]
    } else {
      set shift 0
    }
    if {$side eq "max"} {
      dict set shifted $port [list $kind $clock $shift]
    }
    dict lappend delays [list $clock $kind $side [format %.4f [expr {$delay + $shift}]]] $port
  } elseif {[regexp {^(set_driving_cell .*|set_load .*) \[get_ports \{(\S+)\}\]$} $line -> command port]} {
    dict lappend sections [expr {[string match set_load* $command] ? "loads" : "drivers"}] [list $command $port]
  } elseif {[regexp {^create_clock -name (\S+)} $line -> clock]} {
    if {[string match *-waveform* $line]} {
      error "handoff constraints: $clock has a waveform, whose rising edge is not at 0"
    }
    dict lappend sections clocks $line
  } elseif {[regexp {^(set_clock_uncertainty|set_propagated_clock) } $line]} {
    dict lappend sections clocks $line
  } elseif {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path) } $line]} {
    dict lappend sections exceptions $line
  } elseif {[regexp {^(set_case_analysis|set_timing_derate) } $line]} {
    dict lappend sections environment $line
  } else {
    error "handoff constraints: no group for: $line"
  }
}
if {![info exists delays] || ![array size arrivals]} {
  error "handoff constraints: $source gives no port delay against a reference pin"
}

# Name a set of ports, with a whole bus as one pattern
set buses {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr buses $bus
  }
}
proc port_list {prefix ports} {
  global buses
  set counts {}
  foreach port $ports {
    if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
      dict incr counts $bus
    }
  }
  set names {}
  foreach port [lsort -dictionary -unique $ports] {
    if {[regexp {^(.+)\[\d+\]$} $port -> bus] && [dict get $counts $bus] == [dict get $buses $bus]} {
      lappend names $bus\[*\]
    } else {
      lappend names $port
    }
  }
  set text "$prefix \[get_ports \{"
  set width [string length $text]
  foreach name [lsort -dictionary -unique $names] {
    if {$width + [string length $name] > 100} {
      append text "\\\n    "
      set width 4
    }
    append text "$name "
    incr width [expr {[string length $name] + 1}]
  }
  return "[string trimright $text]\}\]"
}

# Bound the ports of a crossing without the clock arrival
# A bound that ignores clock latency ignores a reference pin's arrival
# too, so where it reaches a port whose delay now holds that arrival, the
# port gets a bound of its own that is shifted by the same amount.
proc crosses {kind port from to} {
  if {$kind eq "input"} {
    set ends [list -from [get_ports $port] -to [get_clocks $to]]
  } else {
    set ends [list -from [get_clocks $from] -to [get_ports $port]]
  }
  with_output_to_variable text {report_checks {*}$ends -path_delay max -format end}
  expr {![string match "*No paths found*" $text]}
}
set bounds {}
foreach line [dict get $sections exceptions] {
  lappend bounds $line
  if {![string match *-ignore_clock_latency* $line]} {
    continue
  }
  if {[regexp {^set_max_delay -ignore_clock_latency -from \[get_clocks \{(\S+)\}\] -to \[get_clocks \{(\S+)\}\] (\S+)$} \
      $line -> from to bound]} {
    foreach {kind clock} [list input $from output $to] {
      set ports [dict keys [dict filter $shifted script {port value} {
        expr {[lrange $value 0 1] eq [list $kind $clock] && [lindex $value 2] != 0 && [crosses $kind $port $from $to]}
      }]]
      if {![llength $ports]} {
        continue
      }
      set shifts [lsort -unique [lmap port $ports {lindex [dict get $shifted $port] 2}]]
      if {[llength $shifts] != 1} {
        error "handoff constraints: the ${kind}s on $clock hold [llength $shifts] different arrivals"
      }
      set value [format %.4f [expr {$bound + $shifts}]]
      if {$kind eq "input"} {
        lappend bounds [port_list "set_max_delay -ignore_clock_latency -to \[get_clocks \{$to\}\] -from" $ports]\ $value
      } else {
        lappend bounds [port_list "set_max_delay -ignore_clock_latency -from \[get_clocks \{$from\}\] -to" $ports]\ $value
      }
    }
  } else {
    foreach port [regexp -all -inline {get_ports \{\S+\}} $line] {
      set name [string range $port 11 end-1]
      if {[dict exists $shifted $name] && [lindex [dict get $shifted $name] 2] != 0} {
        error "handoff constraints: $name has a delay with its arrival in it, under: $line"
      }
    }
  }
}

# Write the constraints
set channel [open $::env(OUT) w]
puts $channel "# Top level, $mode mode at the $corner corner, for timing the routed macro alone"
puts $channel "# generated-by: flow/flux_readout/handoff_constraints.tcl from $source"
puts $channel "#"
puts $channel "# Every port budget counts from the clock's arrival at the register nearest the mean"
puts $channel "# arrival at this corner. That arrival is added to each input delay (late for -max,"
puts $channel "# early for -min) and taken from each output delay (early for -max, late for -min)."
puts $channel "# Read with the netlist, this corner's SPEF and the libraries of this corner."
foreach clock [lsort [array names arrivals]] {
  lassign [split $clock ,] name pin
  lassign $arrivals($clock) early late
  puts $channel "#   $name at $pin: early $early ns, late $late ns"
}
puts $channel "\n# Clocks"
puts $channel [join [dict get $sections clocks] \n]
puts $channel "\n# Mode and derates"
puts $channel [join [dict get $sections environment] \n]
puts $channel "\n# Board drivers and loads"
set grouped {}
foreach pair [concat [dict get $sections drivers] [dict get $sections loads]] {
  dict lappend grouped {*}$pair
}
dict for {command ports} $grouped {
  puts $channel [port_list $command $ports]
}
foreach clock [lsort -unique [lmap key [dict keys $delays] {lindex $key 0}]] {
  puts $channel "\n# Port delays on $clock"
  foreach key [lsort -index 1 [lsort -index 2 [dict keys $delays]]] {
    lassign $key name kind side delay
    if {$name eq $clock} {
      puts $channel [port_list "set_${kind}_delay $delay -clock $clock -$side -add_delay" [dict get $delays $key]]
    }
  }
}
if {[llength $bounds]} {
  puts $channel "\n# Crossings and asynchronous inputs"
  puts $channel [join $bounds \n]
}
close $channel
puts "handoff constraints: wrote $::env(OUT)"
