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

# Count the spares
# The flop's tie cells are not spares.
set clusters [dict create]
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_[0-9]+$} [$inst getName] -> cluster]} {
    continue
  }
  incr spares
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set outlines {}
dict for {cluster boxes} $clusters {
  set outline [list inf inf -inf -inf]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lassign $outline ox0 oy0 ox1 oy1
    set outline [list [expr {min($ox0, $x0)}] [expr {min($oy0, $y0)}] [expr {max($ox1, $x1)}] [expr {max($oy1, $y1)}]]
  }
  lappend outlines $outline $boxes
}

# Measure the distance from a point to the nearest spare
# A cluster's outline is never farther than its cells, so the cells of a
# cluster are only measured when its outline lies nearer than the best.
proc nearest_spare {outlines x y} {
  set best inf
  foreach {outline boxes} $outlines {
    lassign $outline x0 y0 x1 y1
    if {hypot(max(0.0, $x0 - $x, $x - $x1), max(0.0, $y0 - $y, $y - $y1)) >= $best} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set best [expr {min($best, hypot(max(0.0, $x0 - $x, $x - $x1), max(0.0, $y0 - $y, $y - $y1)))}]
    }
  }
  return $best
}

# Find the point of the core farthest from a spare, to within 5 nm
# Each square of a 10 um grid is judged by its centre, and no point of it
# lies farther than the centre plus half its diagonal. Squares that could
# still hold a point farther than the farthest centre are split in four.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set squares {}
for {set x $core_x0} {$x < $core_x1} {set x [expr {$x + 10.0}]} {
  for {set y $core_y0} {$y < $core_y1} {set y [expr {$y + 10.0}]} {
    set half_x [expr {(min($x + 10.0, $core_x1) - $x) / 2.0}]
    set half_y [expr {(min($y + 10.0, $core_y1) - $y) / 2.0}]
    lappend squares [list [expr {$x + $half_x}] [expr {$y + $half_y}] $half_x $half_y]
  }
}
set farthest 0.0
set where [list $core_x0 $core_y0]
set bound 0.0
if {![llength $outlines]} {
  set squares {}
  set farthest inf
}
while {[llength $squares]} {
  set judged {}
  foreach square $squares {
    lassign $square x y
    set distance [nearest_spare $outlines $x $y]
    if {$distance > $farthest} {
      set farthest $distance
      set where [list $x $y]
    }
    lappend judged $distance
  }
  set split {}
  foreach square $squares distance $judged {
    lassign $square x y half_x half_y
    set reach [expr {$distance + hypot($half_x, $half_y)}]
    if {$reach <= $farthest + 0.005} {
      set bound [expr {max($bound, $reach)}]
      continue
    }
    set half_x [expr {$half_x / 2.0}]
    set half_y [expr {$half_y / 2.0}]
    foreach dx [list -$half_x $half_x] {
      foreach dy [list -$half_y $half_y] {
        lappend split [list [expr {$x + $dx}] [expr {$y + $dy}] $half_x $half_y]
      }
    }
  }
  set squares $split
}
set bound [expr {max($bound, $farthest)}]
set instances [expr {$cells + $count(macro)}]
puts $report [format "spares %d in %d clusters, %.2f%% of %d instances" \
  $spares [dict size $clusters] [expr {100.0 * $spares / $instances}] $instances]
puts $report [format "farthest point of the core %.2f um from a spare at (%.2f, %.2f), every point within %.3f um" \
  $farthest {*}$where $bound]
close $report
