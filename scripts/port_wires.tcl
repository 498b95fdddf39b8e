# Report how far each signal port's net reaches into the die
# For each input and output port, the distance from the pin to the farthest
# cell on its net (Manhattan, to the cell's origin) and the routed length
# of the net, summarised by direction. Ports whose nets have no cell, or
# more than eight, are counted apart.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

set rows {}
set skipped {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms] || [llength $iterms] > 8} {
    lappend skipped [$bterm getName]
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set reach 0.0
  set farthest ""
  foreach iterm $iterms {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x / double($dbu) - $px) + abs($y / double($dbu) - $py)}]
    if {$distance >= $reach} {
      set reach $distance
      set farthest [[$inst getMaster] getName]
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  lappend rows [list [$bterm getIoType] [$bterm getName] $reach $length $farthest]
}

foreach direction {INPUT OUTPUT} {
  set reaches {}
  set lengths {}
  set picked {}
  foreach row $rows {
    if {[lindex $row 0] eq $direction} {
      lappend reaches [lindex $row 2]
      lappend lengths [lindex $row 3]
      lappend picked $row
    }
  }
  if {![llength $picked]} {
    error "port wires: no $direction ports read"
  }
  set over [llength [lsearch -all -exact [lmap value $lengths {expr {$value > 300.0}}] 1]]
  puts $report [format "%s %d ports: reach median %.0f um, max %.0f um; routed length median %.0f um, max %.0f um; %d over 300 um" \
    [string tolower $direction] [llength $picked] [median $reaches] [tcl::mathfunc::max {*}$reaches] \
    [median $lengths] [tcl::mathfunc::max {*}$lengths] $over]
  foreach row [lrange [lsort -real -decreasing -index 3 $picked] 0 4] {
    lassign $row io name reach length cell
    puts $report [format "  %-22s reach %6.0f um, routed %6.0f um, farthest cell %s" $name $reach $length $cell]
  }
}
puts $report "not counted (nets without a cell or with more than eight): [lsort $skipped]"
close $report
