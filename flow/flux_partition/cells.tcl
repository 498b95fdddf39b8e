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
close $report
