# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_w 0.48
set row_h 3.78
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$origin + $steps * $pitch}]
}

# Find the partitions by name and master
set partitions {}
foreach index {0 1 2 3} {
  set name u_partition_$index
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "flux_partition"} {
    error "floorplan: no instance $name of flux_partition"
  }
  lappend partitions $inst
}
set master [[lindex $partitions 0] getMaster]
set partition_w [expr {[$master getWidth] / double($dbu)}]
set partition_h [expr {[$master getHeight] / double($dbu)}]

# Find the two memories by master and name
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set event_fifo {}
set capture {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {[string match *event_fifo* $name]} {
    lappend event_fifo $inst
  } elseif {[string match *capture* $name]} {
    lappend capture $inst
  } else {
    error "floorplan: $sram_master instance $name is neither the event FIFO nor the capture memory"
  }
}
if {[llength $event_fifo] != 1 || [llength $capture] != 1} {
  error "floorplan: expected one event FIFO and one capture memory, found [llength $event_fifo] and [llength $capture]"
}
set sram [[lindex $event_fifo 0] getMaster]
set sram_w [expr {[$sram getWidth] / double($dbu)}]
set sram_h [expr {[$sram getHeight] / double($dbu)}]

# Place the partitions in two rows round the spine
# The north row is mirrored about the x axis, so that every copy turns its
# pin edge to the spine and keeps its clock pin at the same x.
set west_x [snap [expr {$core_x0 + $halo_x}] $core_x0 $site_w up]
set east_x [snap [expr {$core_x1 - $halo_x - $partition_w}] $core_x0 $site_w down]
set south_y [snap [expr {$core_y0 + $halo_y}] $core_y0 $row_h up]
set north_y [snap [expr {$core_y1 - $halo_y - $partition_h}] $core_y0 $row_h down]
set places [list \
  [list $west_x $south_y R0] [list $east_x $south_y R0] \
  [list $west_x $north_y MX] [list $east_x $north_y MX]]
foreach inst $partitions place $places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "floorplan: %s at (%.2f, %.2f) %s, %.2f x %.2f um" \
    [$inst getName] $x $y $orient $partition_w $partition_h]
}

# Check the channel and the spine
set channel_x0 [expr {$west_x + $partition_w}]
set channel_x1 $east_x
set channel_w [expr {$channel_x1 - $channel_x0}]
set spine_y0 [expr {$south_y + $partition_h}]
set spine_y1 $north_y
set spine_h [expr {$spine_y1 - $spine_y0}]
puts [format "floorplan: channel %.2f um wide, from x = %.2f to %.2f" $channel_w $channel_x0 $channel_x1]
puts [format "floorplan: spine %.2f um tall, from y = %.2f to %.2f" $spine_h $spine_y0 $spine_y1]
if {$channel_w > 40.0} {
  error [format "floorplan: the channel is %.2f um wide, over the 40 um allowed" $channel_w]
}
if {$channel_w < 10.0 * $site_w} {
  error [format "floorplan: the channel is only %.2f um wide" $channel_w]
}
if {$spine_h < 200.0 || $spine_h > 360.0} {
  error [format "floorplan: the spine is %.2f um tall, outside 200 to 360 um" $spine_h]
}

# Place the event FIFO at the top of the spine and the capture memory in
# its middle
# The FIFO stands R0, its pins facing south into the spine, and the capture
# memory MX, its pins facing north, so each faces logic of its own. A gap of five rows between the FIFO and the north
# row keeps the partitions' edge open for wires. The capture memory stands
# where most of the spine's wires pass from west to east, so it leaves
# them a passage on either side, along both rows of partitions.
set sram_gap [expr {5 * $row_h}]
set fifo_x [snap [expr {$east_x + $partition_w - $sram_w}] $core_x0 $site_w down]
set fifo_y [snap [expr {$spine_y1 - $sram_gap - $sram_h}] $core_y0 $row_h down]
set capture_gap 161.28
set capture_x [snap [expr {$channel_x0 - $capture_gap - $sram_w}] $core_x0 $site_w down]
set capture_y [snap [expr {($spine_y0 + $spine_y1 - $sram_h) / 2.0}] $core_y0 $row_h down]
set memories [list [list [lindex $event_fifo 0] $fifo_x $fifo_y R0] [list [lindex $capture 0] $capture_x $capture_y MX]]
foreach memory $memories {
  lassign $memory inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orient]
}

# Keep cells out of the channels and off the memories' edges
proc block_placement {block dbu x0 y0 x1 y1 {kind hard}} {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
  puts [format "floorplan: %s placement blockage (%.2f, %.2f) to (%.2f, %.2f)" $kind $x0 $y0 $x1 $y1]
}
block_placement $block $dbu $channel_x0 $core_y0 $channel_x1 $spine_y0
block_placement $block $dbu $channel_x0 $spine_y1 $channel_x1 $core_y1

# Take the rows out of the channels
# No cell stands there, and rows would bring supply rails, their via stacks
# to TopMetal1 and fill cells, which take the tracks that the channel's
# wires need and leave no room for active fill.
set channel_site_x0 [expr {round($channel_x0 * $dbu)}]
set channel_site_x1 [expr {round($channel_x1 * $dbu)}]
set spine_dbu_y0 [expr {round($spine_y0 * $dbu)}]
set spine_dbu_y1 [expr {round($spine_y1 * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_dbu_y0 && [$box yMax] <= $spine_dbu_y1} continue
  if {[$box xMax] <= $channel_site_x0 || [$box xMin] >= $channel_site_x1} continue
  set site [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set count [$row getSiteCount]
  set west [expr {max(0, ($channel_site_x0 - $x) / $pitch)}]
  set east_start [expr {($channel_site_x1 - $x + $pitch - 1) / $pitch}]
  odb::dbRow_destroy $row
  if {$west > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $pitch
  }
  if {$east_start < $count} {
    odb::dbRow_create $block ${name}_east $site [expr {$x + $east_start * $pitch}] $y $orient HORIZONTAL \
      [expr {$count - $east_start}] $pitch
  }
  incr cut
}
puts "floorplan: $cut rows cut at the channels"

set keepout 10.08
foreach memory $memories {
  lassign $memory inst x y
  block_placement $block $dbu [expr {$x - $keepout}] [expr {$y - $keepout}] \
    [expr {min($x + $sram_w + $keepout, $core_x1)}] [expr {$y + $sram_h + $keepout}]
}

# Keep logic off the rows round the partitions
# Global placement leaves these strips to the spine's logic. The strips at
# the southwest corner stay open, since the clock and the reset enter there
# and their buffers must stand along the way to the spine.
set east_x1 [expr {$east_x + $partition_w}]
set north_y1 [expr {$north_y + $partition_h}]
block_placement $block $dbu $west_x $core_y0 $core_x1 $south_y soft
block_placement $block $dbu $core_x0 $north_y1 $core_x1 $core_y1 soft
block_placement $block $dbu $core_x0 $spine_y1 $west_x $north_y1 soft
block_placement $block $dbu $east_x1 $south_y $core_x1 $spine_y0 soft
block_placement $block $dbu $east_x1 $spine_y1 $core_x1 $north_y1 soft

# Hold the core reset synchronizer at the middle of the spine
# Its output reaches every partition's core_rst_n within the cycle, which it
# misses from the reset pin's corner of the spine.
set reset_flops {}
foreach inst [$block getInsts] {
  if {[string match *u_core_reset.stage_* [$inst getName]]
      && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lappend reset_flops $inst
  }
}
if {[llength $reset_flops]} {
  set middle_x [expr {($channel_x0 + $channel_x1) / 2.0}]
  set middle_y [expr {($spine_y0 + $fifo_y) / 2.0}]
  set region [odb::dbRegion_create $block reset_sync]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($middle_x - 20.0) * $dbu)}] [expr {round(($middle_y - 15.0) * $dbu)}] \
    [expr {round(($middle_x + 20.0) * $dbu)}] [expr {round(($middle_y + 15.0) * $dbu)}]
  set group [odb::dbGroup_create $region reset_sync]
  foreach inst $reset_flops {
    $group addInst $inst
  }
  puts [format "floorplan: %d reset synchronizer flops held at (%.2f, %.2f)" [llength $reset_flops] $middle_x $middle_y]
}
