# Worst slack at every port of the top

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $::env(LEVEL)
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
puts "port slacks: $level at the $corner corner with [file tail $::env(SDC)]"

# Read one corner's libraries
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Load the design at its level
# The layout level reads the final database with the partition's view, the
# flat level both netlists with each copy's own wires, and the model level
# the top's view alone, in a wrapper with the top's ports.
switch $level {
  layout {
    read_liberty $::env(PARTITION_LIB)
    read_db $::env(DATABASE)
    set spefs [list {} $::env(TOP_SPEF)]
  }
  flat {
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(PARTITION_NETLIST)
    link_design flux_readout
    set copies [lmap cell [get_cells -filter "ref_name == flux_partition" *] {get_full_name $cell}]
    if {[llength $copies] != 4} {
      error "port slacks: the top holds [llength $copies] partitions, not 4"
    }
    set spefs [list {} $::env(TOP_SPEF)]
    foreach copy $copies {
      lappend spefs $copy $::env(PARTITION_SPEF)
    }
  }
  model {
    read_liberty $::env(MODEL_LIB)
    set channel [open $::env(TOP_NETLIST)]
    set text [read $channel]
    close $channel
    if {![regexp {module flux_readout\s*\(.*?\);(.*?)endmodule} $text -> body]} {
      error "port slacks: no module flux_readout in $::env(TOP_NETLIST)"
    }
    set ports [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\S+)\s*;} $body]
    set names [lmap {- - - name} $ports {set name}]
    set wrapper [file rootname $::env(REPORT)].wrapper.v
    set channel [open $wrapper w]
    puts $channel "module flux_readout_context ([join $names {, }]);"
    foreach {- direction range name} $ports {
      puts $channel " $direction $range$name;"
    }
    puts $channel " flux_readout u_macro ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design flux_readout_context
    set spefs {}
  }
  default {
    error "port slacks: LEVEL must be layout, flat or model, not $level"
  }
}

# Read the wires, the constraints, then the wires again
# A load that the constraints set is timed wrongly until the wires are read
# again. The project's constraints count from the built tree.
proc read_wires {spefs} {
  foreach {path spef} $spefs {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}
read_wires $spefs
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_wires [lrange $spefs 0 1]

# Write each port's worst setup and hold slack, in ns
# A port without a constrained path gets a dash.
proc ns {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return -
  }
  format %.4f $slack
}
set report [open $::env(REPORT) w]
puts $report "port\tdirection\tsetup\thold"
set constrained 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set object [get_ports $port]
  set setup [ns [get_property $object slack_max]]
  set hold [ns [get_property $object slack_min]]
  if {$setup ne "-" || $hold ne "-"} {
    incr constrained
  }
  puts $report "$port\t[get_property $object direction]\t$setup\t$hold"
}
close $report
puts "port slacks: $constrained of [llength [get_ports *]] ports constrained, written to $::env(REPORT)"
if {!$constrained} {
  error "port slacks: no port has a constrained path"
}
