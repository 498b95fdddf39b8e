# Repair on the extracted wires

# Read the layout's modes and time them on the extracted wires
# Estimates on the global routes miss the coupling of the spine's long
# wires and the resistance of the cuts, which extraction shows.
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] extraction.tcl]
set extraction_scenes {slow 1.12 fast 0.88 scan_slow 1.12 scan_fast 0.88}
read_extraction $::env(RESULTS_DIR)/5_2_route_repair $extraction_scenes
report_worst_slack -max
report_worst_slack -min

# Repair loads, setup and hold, then route what the repair changed
# Setup keeps a margin here, since a session of one corner, as at sign-off,
# read paths from the partitions up to 0.16 ns worse than this one, and
# loads keep one because sign-off's wires weigh 12 % more at the slow
# corner.
set ::env(SETUP_SLACK_MARGIN) 0.25
set ::env(CAP_MARGIN) 15
set ::env(SLEW_MARGIN) 15
global_route -start_incremental
source [file join [file dirname [info script]] clock_trim.tcl]
repair_design_helper
repair_timing_helper
# Hold repair weighs a new buffer's load without the margin, and a buffer
# that it puts at an input's pin can drive the whole wire to the logic
# (332 fF at sign-off's scale, against 300), so loads are repaired again.
repair_design_helper
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args

# Cure the antennas of the new wires
if {[check_antennas]} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$::all_args
}

# Time the result on its own extraction
read_extraction $::env(RESULTS_DIR)/5_2_route_repair $extraction_scenes
report_worst_slack -max
report_worst_slack -min

# Fill the rows, then clear the middle of each long run of fill cells
# Fill cells carry n-well and implants, over which no active fill may stand,
# and the spine's rows are mostly empty. A run keeps at least 2.4 um of fill
# at each end, beside the cells that it separates. The cleared stretch
# starts and ends on a grid of 4.8 um from the core's edge, so that the
# n-well edges of two rows that share their n-well either line up or stand
# well apart, and leave no notch under the 0.62 um that rule NW.b allows.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep [expr {round(2.4 * $dbu)}]
set grid [expr {round(4.8 * $dbu)}]
set shortest [expr {round(20.0 * $dbu)}]
set origin [[$block getCoreArea] xMin]
set rows {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

# Cover a stretch of a row with fill cells, widest first
proc fill_stretch {block x0 x1 y orient} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.48 * $dbu)}]
  set x $x0
  while {$x < $x1} {
    set width [expr {$x1 - $x >= 2 * $site ? 2 : 1}]
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_fill_$width] "fill_kept_[incr ::fill_kept]"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width * $site}]
  }
}

# Clear one run between its grid lines, and fill its two ends again
proc clear_run {block run keep grid shortest origin} {
  set x0 [lindex $run 0 0]
  set x1 [lindex $run end 1]
  set from [expr {$origin + (($x0 + $keep - $origin + $grid - 1) / $grid) * $grid}]
  set to [expr {$origin + (($x1 - $keep - $origin) / $grid) * $grid}]
  if {$x1 - $x0 < $shortest || $to - $from < $grid} {
    return 0
  }
  set first [lindex $run 0 2]
  set y [[$first getBBox] yMin]
  set orient [$first getOrient]
  foreach cell $run {
    odb::dbInst_destroy [lindex $cell 2]
  }
  fill_stretch $block $x0 $from $y $orient
  fill_stretch $block $to $x1 $y $orient
  return [expr {($to - $from) / double([$block getDbUnitsPerMicron])}]
}

set ::fill_kept 0
set cleared 0.0
dict for {y cells} $rows {
  set run {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {[llength $run] && [lindex $cell 0] != [lindex $run end 1]} {
      set cleared [expr {$cleared + [clear_run $block $run $keep $grid $shortest $origin]}]
      set run {}
    }
    lappend run $cell
  }
  set cleared [expr {$cleared + [clear_run $block $run $keep $grid $shortest $origin]}]
}
puts [format "post detail route: %.0f um of rows cleared of fill cells" $cleared]
check_placement
