# Clock trunk of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(CTS_BUF_DISTANCE)

# Centre of a box in um
proc centre {box dbu} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Make a buffer at a point in microns, driving a net of its own
proc clock_cell {master name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend ::clock_trunk_cells $name
  return $output
}

# Run a chain of buffers from one point to another, at most a step apart
# Returns the net at the far end.
proc clock_run {prefix x0 y0 x1 y1 step input} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / $count}]
    set net [clock_cell sg13g2_buf_16 ${prefix}_$index \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return $net
}

# Read the spine, the west lane and the partitions' clock pins
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set spine_y0 0
set spine_y1 1e9
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flux_partition"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_y0 [expr {max($spine_y0, [$box yMax] / double($dbu))}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin] / double($dbu))}]
  }
  lassign [centre [[$inst findITerm core_clk] getBBox] $dbu] pin_x pin_y
  dict set pins [$inst getName] [list $inst $pin_x $pin_y]
}
set spine_mid [expr {($spine_y0 + $spine_y1) / 2.0}]
set west_x [expr {([lindex [dict get $pins u_partition_0] 1] + [lindex [dict get $pins u_partition_2] 1]) / 2.0}]
set east_x [expr {([lindex [dict get $pins u_partition_1] 1] + [lindex [dict get $pins u_partition_3] 1]) / 2.0}]
set centre_x [expr {($west_x + $east_x) / 2.0}]

# Sort the sinks of the clock port
# Memories, also those behind a clock gate, the clock gates and the clock
# mux are held back and joined to the finished tree at the arrival that
# each needs.
set clock_port [$block findBTerm core_clk]
set root [$clock_port getNet]
set ::held_clock_pins {}
set partition_pins {}
set west_registers {}
set east_registers {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$master eq "flux_partition"} {
    lappend partition_pins $iterm
  } elseif {[[$inst getMaster] isBlock]} {
    lappend ::held_clock_pins [list memory $inst $pin]
  } elseif {[string match sg13g2_slgcp_* $master]} {
    lappend ::held_clock_pins [list gate $inst $pin]
  } elseif {[string match sg13g2_mux2_* $master]} {
    lappend ::held_clock_pins [list mux $inst $pin]
  } elseif {[string match sg13g2_sdf* $master] && $pin eq "CLK"} {
    lassign [centre [$inst getBBox] $dbu] x y
    if {$x < $centre_x} {
      lappend west_registers $iterm
    } else {
      lappend east_registers $iterm
    }
  } else {
    error "cts trunk: unexpected clock sink [$inst getName]/$pin ($master)"
  }
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ::held_clock_pins [list memory [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
}
set ::held_clock_pins [lmap entry $::held_clock_pins {
  lassign $entry kind inst pin
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  list $kind $inst $pin $net
}]
foreach iterm [concat $partition_pins $west_registers $east_registers] {
  $iterm disconnect
}
puts "cts trunk: [llength $partition_pins] partition pins, [llength $west_registers] west and\
  [llength $east_registers] east registers, [llength $::held_clock_pins] pins held back"

# Climb the west lane from the clock pin to the spine
# The lane between the core edge and the south-west partition stays open
# for the clock, and the trunk then runs along the spine's south edge,
# clear of the memories, to the middle between the partitions' clock pins.
set ::clock_trunk_cells {}
lassign [centre [[lindex [$clock_port getBPins] 0] getBBox] $dbu] port_x port_y
set lane_x [expr {$core_x0 + 1.0}]
set trunk_y [expr {$spine_y0 + 15.0}]
set net [clock_run clock_climb $lane_x $port_y $lane_x $trunk_y $step $root]
set net [clock_run clock_spine $lane_x $trunk_y $centre_x $trunk_y $step $net]

# Read the memories that stand in the spine
# Wires between registers north and south of one go round its ends, which
# the tree builder does not see: a leaf cluster or branch that held both
# came up to 0.3 ns late once routed.
set spine_memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "flux_partition"} continue
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$y1 > $spine_y0 && $y0 < $spine_y1} {
    lappend spine_memories [list [expr {[$box xMin] / double($dbu)}] $y0 [expr {[$box xMax] / double($dbu)}] $y1]
  }
}

# Tell whether a register lies in the spine's north strip
# Beside a memory the strips part at its middle, elsewhere at the spine's.
proc north_strip {x y memories middle} {
  foreach memory $memories {
    lassign $memory x0 y0 x1 y1
    if {$x > $x0 - 20.0 && $x < $x1 + 20.0} {
      return [expr {$y > ($y0 + $y1) / 2.0}]
    }
  }
  expr {$y > $middle}
}

# Point from which a strip's tree starts
# The south strip starts at the register root. The north strip starts north
# of the spine's middle, and beyond the end of a memory that stands at the
# root's x, so that its feed runs clear of the memory as the estimate has it.
proc strip_start {x memories north_y} {
  foreach memory $memories {
    lassign $memory x0 y0 x1 y1
    if {$x > $x0 - 20.0 && $x < $x1 + 20.0} {
      set x [expr {$x - ($x0 - 20.0) < ($x1 + 20.0) - $x ? $x0 - 20.0 : $x1 + 20.0}]
      return [list $x [expr {max($north_y, $y1 + 5.0)}]]
    }
  }
  list $x $north_y
}

# Branch east and west, equal in length
# Each branch ends in a cell that drives the partitions' pins through one
# buffer each, placed midway between the pins, and the root of that side's
# register trees. Each side's registers get one tree in the spine's south
# strip and one in its north strip, so that no cluster spans a memory.
set ::clock_branches {}
set ::clock_strips {}
foreach side {west east} x [list $west_x $east_x] registers [list $west_registers $east_registers] {
  set end [clock_run clock_${side} $centre_x $trunk_y $x $trunk_y $step $net]
  set partition_root [clock_cell sg13g2_buf_16 clock_${side}_partitions $x $trunk_y $end]
  set register_root [clock_cell sg13g2_buf_16 clock_${side}_registers $x $trunk_y $end]
  set strips {south {} north {}}
  foreach iterm $registers {
    lassign [centre [[$iterm getInst] getBBox] $dbu] reg_x reg_y
    dict lappend strips [expr {[north_strip $reg_x $reg_y $spine_memories $spine_mid] ? "north" : "south"}] $iterm
  }
  dict for {strip iterms} $strips {
    if {![llength $iterms]} continue
    if {$strip eq "south"} {
      lassign [list $x $trunk_y] strip_x strip_y
    } else {
      lassign [strip_start $x $spine_memories [expr {$spine_mid + 15.0}]] strip_x strip_y
    }
    set name clock_${side}_registers_$strip
    set strip_net [clock_cell sg13g2_buf_16 $name $strip_x $strip_y $register_root]
    foreach iterm $iterms {
      $iterm connect $strip_net
    }
    dict set ::clock_strips $name [lmap iterm $iterms {[$iterm getInst] getName}]
    puts [format "cts trunk: %s tree of %d registers from (%.1f, %.1f)" $name [llength $iterms] $strip_x $strip_y]
  }
  set drivers {}
  foreach iterm $partition_pins {
    lassign [dict get $pins [[$iterm getInst] getName]] inst pin_x pin_y
    if {abs($pin_x - $x) > 1.0} continue
    set name clock_[$inst getName]
    set pin_net [clock_cell sg13g2_buf_8 $name $pin_x $spine_mid $partition_root]
    $iterm connect $pin_net
    lappend drivers $name
  }
  dict set ::clock_branches $side [list clock_${side}_partitions clock_${side}_registers $drivers \
    [lmap iterm $registers {[$iterm getInst] getName}]]
}

# Bring pclk down the north channel to the clock mux
# The channel holds no rows, so one strong cell at its top drives the wire
# down to a second below the channel's mouth, which feeds the mux.
set pclk_port [$block findBTerm pclk]
set pclk_root [$pclk_port getNet]
lassign [centre [[lindex [$pclk_port getBPins] 0] getBBox] $dbu] pclk_x pclk_y
set north_west [[lindex [dict get $pins u_partition_2] 0] getBBox]
set north_east [[lindex [dict get $pins u_partition_3] 0] getBBox]
set north_y1 [expr {[$north_west yMax] / double($dbu)}]
set channel_x [expr {([$north_west xMax] + [$north_east xMin]) / 2.0 / $dbu}]
set mux_pins {}
foreach iterm [$pclk_root getITerms] {
  lappend mux_pins $iterm
  $iterm disconnect
}
set net [clock_cell sg13g2_buf_16 clock_pclk_top $pclk_x [expr {$north_y1 + 2.0}] $pclk_root]
set net [clock_cell sg13g2_buf_16 clock_pclk_spine $channel_x [expr {$spine_y1 - 45.0}] $net]
foreach iterm $mux_pins {
  $iterm connect $net
}

# Keep the trunk as built
# Repair would size or remove its cells, and the tree builder would buffer
# its nets again. The strip roots' nets stay free for the tree builder.
foreach name $::clock_trunk_cells {
  set_dont_touch [get_cells $name]
  if {![dict exists $::clock_strips $name]} {
    set_dont_touch [get_nets ${name}_net]
  }
}
detailed_placement
puts "cts trunk: [llength $::clock_trunk_cells] cells from the clock pin to the partitions and register roots"

# Build the register trees below the roots, and those of the other nets
# The gated nets and the APB domain behind the clock mux are listed too,
# since only listed nets get a tree.
set pclk_net [$block findNet clock_pclk_spine_net]
set tree_nets {}
foreach name [dict keys $::clock_strips] {
  lappend tree_nets ${name}_net
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[string match sg13g2_mux2_* $master] && [[$inst findITerm A0] getNet] eq $pclk_net} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  }
}
# Give the non-default rule to the roots alone
# With the partitions' models covering most of the core, the tree builder
# rules every level at double width and spacing. In the crowded spine the
# router then took a branch of the west register tree 700 um round its
# pins, and its registers came 0.23 ns after the rest of the tree.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $step \
  -apply_ndr root_only -clk_nets $tree_nets]
puts "cts trunk: trees on [join $tree_nets {, }]"
