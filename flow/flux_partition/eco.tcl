# Load ECO on the routed partition
#
# Repair at global route keeps each load a margin under its limit on the
# estimated wires, but the detailed router can take a net far round a
# crowded region. Sign-off reads the slow corner with 1.12 times the
# extracted capacitance, so this stage extracts the routed wires, reads them
# at that scale with a further margin, sizes up each driver that comes too
# close to its limit, and routes the nets that the sizing touched.

source flow/flux_partition/corner.tcl
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/flux_partition/kit_vias.tcl

# Each load stays under this share of its limit at sign-off's scale
set share 0.9
set scale 1.12
set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set work $::env(WORK)

# Extract the wires and read them at a capacitance scale
proc read_wires {scale} {
  set spef $::work/eco.spef
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "eco: the extracted wires have no capacitance unit of 1 PF"
  }
  set channel [open $spef.scaled w]
  puts -nonewline $channel $text
  close $channel
  read_spef $spef.scaled
  file delete $spef $spef.scaled
}

# Driver pins over their capacitance limit, as pin, limit and load
proc load_violators {} {
  with_output_to_variable text {
    report_check_types -max_capacitance -violators -digits 3
  }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit load slack]} {
      lappend found [list $pin $limit $load]
    } elseif {[string match "*VIOLATED*" $line]} {
      error "eco: unread line in the capacitance report: $line"
    }
  }
  return $found
}

# The next drive strength of a cell, or nothing
proc stronger {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" $name -> size] && $size > $drive
          && [llength [get_lib_cells -quiet */$name]]
          && ($best eq "" || $size < [lindex $best 1])} {
        set best [list $name $size]
      }
    }
  }
  lindex $best 0
}

# Read the constraints against the tree on sign-off's wires
# The port budgets count from the mean clock arrival, which the constraints
# read with the wires in place.
read_wires $scale
set ::clock_tree_built 1
read_sdc constraints/flux_partition_func.sdc
set_propagated_clock [all_clocks]
puts [format "eco: worst setup slack %.3f ns, hold %.3f ns at the slow corner before the change" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

read_wires [expr {$scale / $share}]
set violators [load_violators]
puts "eco: [llength $violators] drivers above [expr {round(100 * $share)}] % of their capacitance limit at the slow corner"
if {![llength $violators]} {
  puts "eco: nothing to change"
  write_db $::env(OUTPUT)
  exit
}

# Size up the drivers
# A memory's output pin has no stronger twin, so a buffer is put at the pin
# instead and takes the whole wire.
set pin_buffer sg13g2_buf_4
set touched {}
set sized {}
foreach item $violators {
  lassign $item pin limit load
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set old [[$inst getMaster] getName]
  set new [stronger $old]
  if {$new eq "" && [[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "eco: $pin has no pin shape to place a buffer at"
    }

    # Step out of the macro and its pin-edge halo from the nearest edge
    set box [$inst getBBox]
    set units [$block getDbUnitsPerMicron]
    set step [expr {12 * $units}]
    set edges [list \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]] \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $pin_buffer \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_load -net_name eco_load]
    set buffer [$block findInst [get_full_name $buffer]]
    $buffer setPlacementStatus PLACED
    dict set sized [$buffer getName] [list $pin $pin_buffer [expr {$load * $share}] $limit]
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
    continue
  }
  if {$new eq ""} {
    error "eco: $name ($old) has no stronger twin for a load of [format %.1f [expr {1000 * $load * $share}]] fF"
  }
  replace_cell $name $new
  dict set sized [$inst getName] [list $old $new [expr {$load * $share}] $limit]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name item} $sized {
  lassign $item old new load limit
  puts [format "eco: %s %s -> %s, %.1f fF at the slow corner against %.0f fF" $name $old $new \
    [expr {1000 * $load}] [expr {1000 * $limit}]]
}

# Legalise the sized cells alone, with every other cell held in place
# Only the plain fill cells go, since the decap cells share their class.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $sized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $work/placement.rpt

# Route the touched nets again, on the layers of the partition's settings
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/flux_partition/fastroute.tcl
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $work/eco_drc.rpt -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5
if {[check_antennas]} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $work/eco_drc.rpt -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5
}
filler_placement $fill_cells
global_connect
check_placement

# Read the result with the margin, then as sign-off does
read_wires [expr {$scale / $share}]
puts "eco: [llength [load_violators]] drivers above [expr {round(100 * $share)}] % of their limit after the change"
read_wires $scale
set over [load_violators]
puts "eco: [llength $over] drivers above their capacitance limit at sign-off's scale after the change"
puts [format "eco: worst setup slack %.3f ns, hold %.3f ns at the slow corner" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[llength $over]} {
  error "eco: loads above their limit remain: $over"
}
write_db $::env(OUTPUT)
