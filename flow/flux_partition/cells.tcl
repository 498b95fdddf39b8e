# Cell count and area of a stage

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count placed instances by kind, as sign-off does
set kinds {macro cell buffer tie fill}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    set kind fill
  } elseif {[string match sg13g2_buf_* $name]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } else {
    set kind cell
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set die [$block getDieArea]
set report [open $::env(REPORT) w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
foreach kind $kinds {
  puts $report [format "%-8s %7d %12.0f um2" $kind $count($kind) $area($kind)]
}
set cells [expr {$count(cell) + $count(buffer) + $count(tie)}]
set cell_area [expr {$area(cell) + $area(buffer) + $area(tie)}]
puts $report [format "placed cells %d (%d without buffers and ties), area %.0f um2" $cells $count(cell) $cell_area]
puts $report [format "utilization %.1f%% of the core outside the macros" [expr {100.0 * $cell_area / ($core_area - $area(macro))}]]

# Read utilization as sign-off does, with the macros in the cells
puts $report [format "utilization %.1f%% of the core with the macros" \
  [expr {100.0 * ($cell_area + $area(macro)) / $core_area}]]

# Count the spares and find the point of the core farthest from one
# The flop's tie cells are not spares. Clusters are taken by their outlines.
set clusters {}
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_[0-9]+$} [$inst getName] -> cluster]} {
    continue
  }
  incr spares
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set clusters $cluster $outline
}
set farthest 0.0
set where {0 0}
set step [expr {10 * $dbu}]
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    set nearest inf
    foreach outline [dict values $clusters] {
      lassign $outline x0 y0 x1 y1
      set dx [expr {max(0, $x0 - $x, $x - $x1)}]
      set dy [expr {max(0, $y0 - $y, $y - $y1)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set where [list $x $y]
    }
  }
}
set instances [expr {$cells + $count(macro)}]
puts $report [format "spares %d in %d clusters, %.2f%% of %d instances, farthest point %.2f um from one at (%.0f, %.0f)" \
  $spares [dict size $clusters] [expr {100.0 * $spares / $instances}] $instances [expr {$farthest / $dbu}] \
  [expr {[lindex $where 0] / double($dbu)}] [expr {[lindex $where 1] / double($dbu)}]]
close $report
