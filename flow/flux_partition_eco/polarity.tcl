# Trigger polarity ECO on the routed partition

source flow/flux_partition/corner.tcl
read_db $::env(DATABASE)
source $::env(PLAN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/flux_partition/kit_vias.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# Count the loads that a net can still take under the kit's fanout limit of 8
proc room {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  expr {8 - $sinks}
}

# Collect the free spares by kind
# A spare is free while its output drives nothing.
set free [dict create]
set spare_count [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    continue
  }
  set kind [[$inst getMaster] getName]
  dict incr spare_count $kind
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    dict lappend free $kind $inst
  }
}
dict for {kind count} $spare_count {
  note [format "%-18s %3d spares, %3d free" $kind $count [llength [dict get $free $kind]]]
}

# Take the free spare of a kind nearest to a point
set used {}
proc take_spare {kind point role} {
  lassign $point x y
  set best NULL
  set best_distance inf
  foreach inst [dict get $::free $kind] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free $kind for the $role"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  lappend ::used [list $best $role]
  note "$role: [$best getName] ($kind) at ([microns [lindex [centre $best] 0]], [microns [lindex [centre $best] 1]]),\
    [microns $best_distance] um from its anchor"
  return $best
}

proc midpoint {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] ix iy
    incr x $ix
    incr y $iy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Nets and cells of the plan
set decision [find_net $decision_net]
set decision_driver [[$decision getFirstOutput] getInst]
set decision_sinks [lmap load $decision_loads {find_iterm [find_inst [lindex $load 0]] [lindex $load 1]}]
set qualifier [find_net $qualifier_net]
set term [find_net $read_term]
set term_sinks [lmap load $read_term_loads {find_iterm [find_inst [lindex $load 0]] [lindex $load 1]}]
set enable_flop [find_inst $reset_flop]

# Read the released wires as sign-off does at the slow corner
# The exclusive OR that flips the decision must sit beside the decision's
# loads, since the compare settles last, and the nearest spare cluster lies
# about 70 um away. So an exclusive OR of the partition's own logic next to
# those loads, on a path with time to spare, takes the flip, and its own
# function moves to a spare.
set channel [open $::env(SPEF)]
set text [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 1.12 PF" text]} {
  error "eco: the extracted wires have no capacitance unit of 1 PF"
}
set scaled [file join $::env(WORK) released.spef]
set channel [open $scaled w]
puts -nonewline $channel $text
close $channel
read_spef $scaled
set ::clock_tree_built 1
read_sdc constraints/flux_partition_func.sdc
set_propagated_clock [all_clocks]
read_spef $scaled
file delete $scaled

# Take the host: the nearest exclusive OR to the decision's loads with a
# single load and at least 0.8 ns of setup slack at its output
set decision_point [midpoint [concat [list $decision_driver] [lmap iterm $decision_sinks {$iterm getInst}]]]
lassign $decision_point px py
set host NULL
set host_distance inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_xor2_1" || [regexp {^spare_} [$inst getName]]} {
    continue
  }
  lassign [centre $inst] hx hy
  set distance [expr {abs($hx - $px) + abs($hy - $py)}]
  if {$distance > 30 * $dbu || $distance >= $host_distance} {
    continue
  }
  set output [[output_iterm $inst] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] != 2} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/X] slack_max]
  if {$slack < 0.8} {
    continue
  }
  set host $inst
  set host_distance $distance
  set host_slack $slack
}
if {$host eq "NULL"} {
  error "eco: no exclusive OR with time to spare lies within 30 um of the decision's loads"
}
note "flip host: [$host getName] (sg13g2_xor2_1) [microns $host_distance] um from the decision's gate and loads,\
  setup slack [format %.3f $host_slack] ns at its output in release 1.0"

# Choose the spares, those on the decision first
set relocated [take_spare sg13g2_xor2_1 [centre $host] "relocated exclusive OR"]
if {$qualifier_sense eq "inverted"} {
  set polarity_inverter [take_spare sg13g2_inv_4 [centre $host] "polarity inverter"]
  set flip [take_spare sg13g2_nor2_2 [centre $host] "flip gate"]
} else {
  set flip [take_spare sg13g2_and2_2 [centre $host] "flip gate"]
}
set register [take_spare sg13g2_sdfrbpq_1 [centre $enable_flop] "polarity register"]
set hold [take_spare sg13g2_mux2_2 [centre $register] "hold mux"]
set term_load [[lindex $term_sinks 0] getInst]
if {$read_term_sense eq "inverted"} {
  set mask [take_spare sg13g2_nand2_2 [centre $term_load] "read mask"]
  set merge [take_spare sg13g2_and2_2 [centre $term_load] "read merge"]
} else {
  set mask [take_spare sg13g2_and2_2 [centre $term_load] "read mask"]
  set merge [take_spare sg13g2_or2_2 [centre $term_load] "read merge"]
}

# Take the copy of the write enable nearest to the mux
set best_distance inf
lassign [centre $hold] mx my
foreach item $write_enables {
  lassign $item name sense
  set net [find_net $name]
  lassign [centre [[$net getFirstOutput] getInst]] dx dy
  set distance [expr {abs($dx - $mx) + abs($dy - $my)}]
  if {$distance < $best_distance && [room $net] > 0} {
    set best_distance $distance
    set enable $net
    set enable_sense $sense
  }
}
note "write enable: [$enable getName] ($enable_sense), driver [microns $best_distance] um from the hold mux"

# Take the reset of the partition register flop nearest to the polarity register
set best_distance inf
lassign [centre $register] rx ry
foreach inst [$block getInsts] {
  if {![string match "u_partition_config.*" [$inst getName]] || [[$inst getMaster] getName] ni \
    {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbpq_4}} {
    continue
  }
  lassign [centre $inst] fx fy
  set distance [expr {abs($fx - $rx) + abs($fy - $ry)}]
  if {$distance < $best_distance && [room [[find_iterm $inst RESET_B] getNet]] > 0} {
    set best_distance $distance
    set reset [[find_iterm $inst RESET_B] getNet]
    set reset_flop_used $inst
  }
}
note "reset: [$reset getName] from [$reset_flop_used getName], [microns $best_distance] um from the polarity register"

# Take the scan enable of the chained register nearest to the polarity register
# Every register in the chain listing shifts on the scan enable, whose
# buffered copies each take up to eight loads.
set listing [open $::env(CHAINS)]
set chained [dict create]
foreach line [split [read $listing] \n] {
  if {[regexp {^\s*\d+\s+\d+\s+(\S+)\s*$} $line -> cell]} {
    dict set chained $cell {}
  }
}
close $listing
set best_distance inf
foreach cell [dict keys $chained] {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "eco: the chain listing names $cell, which the database lacks"
  }
  set net [[find_iterm $inst SCE] getNet]
  lassign [centre $inst] fx fy
  set distance [expr {abs($fx - $rx) + abs($fy - $ry)}]
  if {$distance < $best_distance && [room $net] > 0} {
    set best_distance $distance
    set scan_enable $net
    set scan_enable_flop $inst
  }
}
note "scan enable: [$scan_enable getName] from [$scan_enable_flop getName], [microns $best_distance] um from the polarity register"

# Check the fixed nets for room under the fanout limit
foreach net [list [find_net $read_select] [find_net $qualifier_net] [find_net $write_data]] {
  if {[room $net] < 1} {
    error "eco: [$net getName] has no room for another load under the fanout limit"
  }
}

# Count what changes from here on
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Move a pin to a net, noting both nets
proc attach {inst pin net} {
  set iterm [find_iterm $inst $pin]
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Remove the metal fill, which is laid again after routing
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
note "metal fill removed: [llength $fills] shapes"

# Route on the partition's layers and settings
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/flux_partition/fastroute.tcl
global_route -start_incremental

# Release the used spares for rewiring
foreach item $used {
  [lindex $item 0] setDoNotTouch 0
}

# Polarity register and its hold mux
set polarity [new_net u_partition_config.trigger_polarity]
set next [new_net eco_polarity_next]
set write_data_net [find_net $write_data]
attach $register Q $polarity
attach $register D $next
attach $register RESET_B $reset
attach $hold X $next
attach $hold S $enable
if {$enable_sense eq "true"} {
  attach $hold A0 $polarity
  attach $hold A1 $write_data_net
} else {
  attach $hold A0 $write_data_net
  attach $hold A1 $polarity
}

# Move the host's own function to the spare exclusive OR
foreach pin {A B} {
  attach $relocated $pin [[find_iterm $host $pin] getNet]
}
attach $relocated X [[find_iterm $host X] getNet]

# Flip the trigger decision where the polarity is set and the trigger is qualified
# The decision is the qualifier Q and the compare C, and the new one is Q
# and (C XOR P), which is the decision XOR (P and Q).
set flipped [new_net eco_trigger_flip]
set decided [new_net eco_trigger_decision]
if {$qualifier_sense eq "inverted"} {
  set polarity_low [new_net eco_polarity_n]
  attach $polarity_inverter A $polarity
  attach $polarity_inverter Y $polarity_low
  attach $flip A $polarity_low
  attach $flip B $qualifier
  attach $flip Y $flipped
} else {
  attach $flip A $polarity
  attach $flip B $qualifier
  attach $flip X $flipped
}
foreach iterm $decision_sinks {
  attach [$iterm getInst] [[$iterm getMTerm] getName] $decided
}
$host setDoNotTouch 0
attach $host A $decision
attach $host B $flipped
attach $host X $decided

# Stitch the polarity register into the scan chain ahead of trigger_enable
# The chain grows by one, and the register is loaded and seen by scan as
# every other register is.
set scan_data [[find_iterm $enable_flop SCD] getNet]
attach $register SCE $scan_enable
attach $register SCD $scan_data
attach $enable_flop SCD $polarity
note "scan: [$register getName] stitched ahead of [$enable_flop getName], shift enable [$scan_enable getName]"

# Return the polarity on a read of TRIGGER
set masked [new_net eco_read_mask]
set merged [new_net eco_read_term]
set select [find_net $read_select]
attach $mask A $polarity
attach $mask B $select
attach $mask [[[output_iterm $mask] getMTerm] getName] $masked
foreach iterm $term_sinks {
  set inst [$iterm getInst]
  attach $inst [[$iterm getMTerm] getName] $merged
}
attach $merge A $term
attach $merge B $masked
attach $merge [[[output_iterm $merge] getMTerm] getName] $merged

foreach item $used {
  [lindex $item 0] setDoNotTouch 1
}

# Route the touched nets again
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
note "[dict size $touched] nets touched, [llength [lsort -unique [lmap item $used {lindex $item 0}]]] spares used,\
  $rerouted wires removed: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(WORK)/route_drc.rpt -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5
set antennas [check_antennas]
note "antenna check after the route: $antennas nets in violation"
if {$antennas} {
  error "eco: the rerouted nets break the antenna rule, and no diode may be added"
}

# Lay the metal fill again, as the final stage of the release did
density_fill -rules flow/flux_partition/fill.json
note "metal fill laid: [llength [$block getFills]] shapes"

# Check that the spares' placement and the cells are unchanged
check_placement
set cells 0
foreach inst [$block getInsts] {
  incr cells
}
note "cells after the change: $cells"
# Write the partition's chains with the polarity register in place
set listing [open $::env(CHAINS)]
set chains [dict create]
foreach line [split [read $listing] \n] {
  if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> chain position cell]} {
    dict set chains $chain $position $cell
  }
}
close $listing
set stitched 0
set output [open $::env(CHAINS_OUTPUT) w]
puts $output "# Scan chains of release 1.1: release 1.0's stitch with the polarity register ahead of trigger_enable"
foreach chain [lsort -integer [dict keys $chains]] {
  set cells {}
  foreach position [lsort -integer [dict keys [dict get $chains $chain]]] {
    set cell [dict get $chains $chain $position]
    if {$cell eq [$enable_flop getName]} {
      lappend cells [$register getName]
      incr stitched
    }
    lappend cells $cell
  }
  set position 0
  foreach cell $cells {
    puts $output "$chain $position $cell"
    incr position
  }
}
close $output
if {$stitched != 1} {
  error "eco: [$enable_flop getName] stands $stitched times in the chain listing $::env(CHAINS)"
}
note "scan: chain listing written with [$register getName] ahead of [$enable_flop getName]"

close $report
write_db $::env(OUTPUT)
