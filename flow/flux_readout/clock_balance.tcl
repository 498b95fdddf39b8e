# Clock arrivals of the top against the partitions

source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] {$scene name}]
set ::clock_scene [lindex [concat [lsearch -inline -all -glob $scenes slow*] $scenes] 0]
set ::fast_scene [lindex [concat [lsearch -inline -all -glob $scenes fast*] $scenes] 0]
set ::clock_cell_count 0
# Memories are aimed 0.25 ns ahead of their collars: routing and repair
# add about 0.08 ns to that, so the routed lead comes to about the 0.3 ns of
# the plan. Aimed at 0.3 ns, the capture memory ended 0.383 ns ahead, and
# the skew over both levels read 0.700 ns in flat timing, at its limit.
set ::lead 0.25
set ::tolerance 0.02
estimate_parasitics -placement

# Free the trunk for the edits below, and hold it again at the end
foreach name $::clock_trunk_cells {
  [$block findInst $name] setDoNotTouch 0
  set net [$block findNet ${name}_net]
  $net setDoNotTouch 0
}

# Centre of a box in um
proc centre {box dbu} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Output pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Put one cell in front of an input pin, beside the pin's cell
proc insert_before {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $iterm connect $output
  return $inst
}

# Delay an input pin of the tree until a measure gains the time asked
# Cells go in one at a time, the longest first that does not overshoot.
proc add_delay {iterm need measure prefix} {
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set start [{*}$measure]
  set gained 0.0
  set added {}
  while {$need - $gained > $::tolerance} {
    set placed 0
    foreach master $cells {
      set name ${prefix}_[incr ::clock_cell_count]
      set inst [insert_before $iterm $master $name]
      estimate_parasitics -placement
      set step [expr {[{*}$measure] - $start - $gained}]
      if {$gained + $step <= $need + $::tolerance} {
        set gained [expr {$gained + $step}]
        lappend added $name
        set placed 1
        break
      }
      remove_cell $iterm $inst
    }
    if {!$placed} break
  }
  estimate_parasitics -placement
  return [list $gained $added]
}

# Take a cell of insert_before out again
proc remove_cell {iterm inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $iterm connect $input
}

# Mean arrival at the named registers
proc mean_of {names {scene ""}} {
  if {$scene eq ""} {
    set scene $::clock_scene
  }
  set times {}
  foreach name $names {
    set time [clock_mid [get_pins "$name/CLK"] $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  mean $times
}

# Bring each side's two strip trees to one arrival
# The strips hold different numbers of registers, so their trees differ in
# depth; the earlier one waits for the later.
dict for {side branch} $::clock_branches {
  set names [lsearch -all -inline [dict keys $::clock_strips] clock_${side}_registers_*]
  if {[llength $names] != 2} continue
  set means [lmap name $names {mean_of [dict get $::clock_strips $name]}]
  set early [expr {[lindex $means 0] <= [lindex $means 1] ? 0 : 1}]
  set name [lindex $names $early]
  set need [expr {abs([lindex $means 1] - [lindex $means 0])}]
  lassign [add_delay [[$block findInst $name] findITerm A] $need \
    [list mean_of [dict get $::clock_strips $name]] ${name}_delay] gained cells
  lappend ::clock_trunk_cells {*}$cells
  puts [format "clock balance: %s strips at %s ns, %s delayed by %.3f ns" $side \
    [join [lmap mean $means {format %.3f $mean}] " and "] $name $gained]
}

# Balance the register trees against the partitions
# A partition's registers see their clock the view's own latency after its
# pin. The top's registers of each side are delayed to the middle of that
# span, and where they come late already, the partitions' pins wait instead,
# so that both sides meet at one arrival.
set pin_slews {}
dict for {side branch} $::clock_branches {
  foreach name [lindex $branch 2] {
    set pin [get_pins [string map {clock_ {}} $name]/core_clk]
    lappend pin_slews [clock_slew $pin $::clock_scene]
  }
}
lassign [view_latency $::env(PARTITION_VIEWS)/flux_partition_slow.lib [mean $pin_slews]] tree_min tree_max
set inner [expr {($tree_min + $tree_max) / 2.0}]

# Mean arrivals of one side's partition pins and registers
proc side_pins {branch} {
  mean [lmap name [lindex $branch 2] {clock_mid [get_pins [string map {clock_ {}} $name]/core_clk] $::clock_scene}]
}
proc side_registers {branch} {
  mean_of [lindex $branch 3]
}

set aim 0.0
dict for {side branch} $::clock_branches {
  set aim [expr {max($aim, [side_pins $branch] + $inner, [side_registers $branch])}]
}
dict for {side branch} $::clock_branches {
  set partition_root [$block findInst [lindex $branch 0]]
  set register_root [$block findInst [lindex $branch 1]]
  set pins [side_pins $branch]
  set registers [side_registers $branch]
  lassign [add_delay [$partition_root findITerm A] [expr {$aim - $inner - $pins}] \
    [list side_pins $branch] clock_${side}_partitions_delay] pin_delay pin_cells
  lassign [add_delay [$register_root findITerm A] [expr {$aim - $registers}] \
    [list side_registers $branch] clock_${side}_registers_delay] register_delay register_cells
  lappend ::clock_trunk_cells {*}$pin_cells {*}$register_cells
  puts [format "clock balance: %s pins at %.3f ns (+%.3f), registers at %.3f ns (+%.3f), aim %.3f ns with %.3f ns inside" \
    $side [side_pins $branch] $pin_delay [side_registers $branch] $register_delay $aim $inner]
}

# Collect the nets of a tree below its root, with their sense and driver
# Only nets that a buffer or inverter of the tree drives can take a tap.
proc tree_nets {root dbu} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net sense
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^sg13g2_(buf|inv|slgcp)_} [[[$driver getInst] getMaster] getName]]} {
      lappend found [list $net $sense $driver [centre [[$driver getInst] getBBox] $dbu]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$} $master -> kind]} continue
      set output [[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$kind eq "inv" ? !$sense : $sense}]]
      }
    }
  }
  return $found
}

# Pick the tree net whose driver gives the aim behind one cell and a wire
# The wire is priced at 0.3 ps a micron, and each micron of it costs as
# much again as a miss, since long clock wires came out later once routed
# than their estimate.
proc pick_tap {nets aim x y offset scene} {
  set best [pick_tap_within 450.0 $nets $aim $x $y $offset $scene]
  if {$best eq ""} {
    set best [pick_tap_within 900.0 $nets $aim $x $y $offset $scene]
  }
  return $best
}

# Pick a tap no further than a reach
# The capture unit's clock gate once took a tap 861 um away, on the wire to
# a partition's pin that crosses the capture memory; routed, its 201
# registers came 0.3 ns after the aim, the latest of the die. Taps within
# 450 um are taken first.
proc pick_tap_within {reach nets aim x y offset scene} {
  set best ""
  foreach entry $nets {
    lassign $entry net sense driver place
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance > $reach} continue
    set arrival [clock_mid [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $scene]
    if {$arrival eq ""} continue
    if {$sense} {
      continue
    }
    set cost [expr {abs($arrival + $offset + 0.0003 * $distance - $aim) + 0.0003 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $distance $place]
    }
  }
  return [lrange $best 1 end]
}

# Hang pins on a tap through one cell that stands beside the tap
proc hang {iterms tap distance place pin_x pin_y name {size ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set old [$block findInst $name]
  if {$old ne "NULL"} {
    set net [[$old findITerm X] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
  }
  if {$size eq ""} {
    set size [expr {$distance > 500.0 ? 16 : $distance > 250.0 ? 8 : 4}]
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_$size] $name]
  lassign $place tap_x tap_y
  set toward [expr {min(1.0, 10.0 / max($distance, 1.0))}]
  $cell setLocation [expr {round(($tap_x + $toward * ($pin_x - $tap_x)) * $dbu)}] \
    [expr {round(($tap_y + $toward * ($pin_y - $tap_y)) * $dbu)}]
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm A] connect $tap
  [$cell findITerm X] connect $output
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $output
  }
  estimate_parasitics -placement
}

# Cost of a miss: an early arrival can be padded with delay cells, so it
# counts less than a late one. At a quarter, the MBIST controller's gate
# took a tap 0.2 ns late over one 1.1 ns early, and its registers came last
# on the die once routed.
proc miss_cost {miss} {
  expr {$miss >= 0.0 ? $miss : -0.15 * $miss}
}

# Join held pins to the tree and aim a measure at a time
# The cell delay and whatever lies behind the pins are learnt from each try.
proc hang_and_aim {iterms root aim measure name offset {scene ""}} {
  if {$scene eq ""} {
    set scene $::clock_scene
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre [[lindex $iterms 0] getBBox] $dbu] pin_x pin_y
  set nets [tree_nets $root $dbu]
  set tried {}
  for {set try 0} {$try < 6} {incr try} {
    set choice [pick_tap $nets $aim $pin_x $pin_y $offset $scene]
    if {$choice eq ""} {
      error "clock balance: no tap within reach of [[[lindex $iterms 0] getInst] getName]"
    }
    hang $iterms {*}$choice $pin_x $pin_y $name
    set miss [expr {[{*}$measure] - $aim}]
    puts [format "clock balance: try %d, tap %s, miss %.3f ns" $try [[lindex $choice 0] getName] $miss]
    lappend tried [list [miss_cost $miss] $choice]
    if {abs($miss) < $::tolerance} break
    set offset [expr {$offset + $miss}]
  }
  set best [lindex [lsort -real -index 0 $tried] 0 1]

  # Where no tap comes within the tolerance, try the best tap with each
  # buffer size, since the taps lie too far apart in delay for some aims
  if {[lindex [lsort -real -index 0 $tried] 0 0] >= $::tolerance} {
    set sized {}
    foreach size {4 8 16} {
      hang $iterms {*}$best $pin_x $pin_y $name $size
      set miss [expr {[{*}$measure] - $aim}]
      puts [format "clock balance: tap %s with sg13g2_buf_%d, miss %.3f ns" [[lindex $best 0] getName] $size $miss]
      lappend sized [list [miss_cost $miss] $size]
    }
    set size [lindex [lsort -real -index 0 $sized] 0 1]
    hang $iterms {*}$best $pin_x $pin_y $name $size
  } elseif {$best ne $choice} {
    hang $iterms {*}$best $pin_x $pin_y $name
  }
  lappend ::clock_trunk_cells $name

  # Pad an early arrival with delay cells ahead of the cell
  # The taps of the trunk and of the register trees can lie 0.5 ns apart
  # or more, and a long wire to a later tap crossed a memory once routed.
  set miss [expr {[{*}$measure] - $aim}]
  if {$miss < -$::tolerance} {
    set block [ord::get_db_block]
    lassign [add_delay [[$block findInst $name] findITerm A] [expr {-$miss}] $measure ${name}_delay] gained cells
    lappend ::clock_trunk_cells {*}$cells
    puts [format "clock balance: %s padded by %.3f ns with %d cells" $name $gained [llength $cells]]
  }
  return [list [{*}$measure] [[lindex $best 0] getName] [lindex $best 1]]
}

# Registers behind a net, through the tree's buffers
proc registers_behind {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend found [$inst getName]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master -> kind]} {
        lappend queue [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      }
    }
  }
  return $found
}

set core_root [[$block findBTerm core_clk] getNet]

# Hang the clock gates so that their registers meet the aim
foreach entry $::held_clock_pins {
  lassign $entry kind inst pin net
  if {$kind ne "gate"} continue
  set gated [registers_behind [[$inst findITerm GCLK] getNet]]
  set name clock_gate_[string map {. _ \\ {}} [$inst getName]]
  lassign [hang_and_aim [list [$inst findITerm $pin]] $core_root $aim [list mean_of $gated] $name 0.5] \
    arrival tap distance
  puts [format "clock balance: gate %s, its %d registers at %.3f ns, tap %s %.0f um away" \
    [$inst getName] [llength $gated] $arrival $tap $distance]
}

# Hang the clock mux so that scan shift meets the core registers
# In test mode core_clk passes the mux to the APB registers, whose mean
# arrival is measured with the mux switched over for the time of the
# measure. Shift is bound by hold, so the aim is taken at the fast corner.
proc test_mode_mean {registers} {
  set_case_analysis 1 [get_ports test_mode]
  set mean [mean_of $registers $::fast_scene]
  set_case_analysis 0 [get_ports test_mode]
  return $mean
}
set core_fast [mean_of [concat {*}[lmap {side branch} $::clock_branches {lindex $branch 3}]] $::fast_scene]
foreach entry $::held_clock_pins {
  lassign $entry kind inst pin net
  if {$kind ne "mux"} continue
  set apb [registers_behind [[$inst findITerm X] getNet]]
  set behind [expr {[mean_of $apb $::fast_scene] - [clock_mid [get_pins "[$inst getName]/A0"] $::fast_scene]}]
  set name clock_mux_[string map {. _ \\ {}} [$inst getName]]
  lassign [hang_and_aim [list [$inst findITerm $pin]] $core_root $core_fast [list test_mode_mean $apb] \
    $name [expr {0.06 + $behind}] $::fast_scene] arrival tap distance
  puts [format "clock balance: mux %s/%s, APB registers in test mode at %.3f ns at the fast corner, tap %s %.0f um away" \
    [$inst getName] $pin $arrival $tap $distance]
}

# Hang each memory ahead of its collar's registers
# The collar's registers take the read data, so the memory's access gets
# the lead on top of the cycle.
set memories {}
foreach entry $::held_clock_pins {
  lassign $entry kind inst pin net
  if {$kind eq "memory"} {
    dict lappend memories [$inst getName] [list $inst $pin $net]
  }
}
dict for {name pins} $memories {
  set inst [lindex $pins 0 0]
  set root [lindex $pins 0 2]
  set prefix [string range $name 0 [string last . $name]]
  set collar [registers_mid "${prefix}*" $::clock_scene]
  if {$collar eq ""} {
    error "clock balance: no collar registers of $name"
  }
  set iterms [lmap pin $pins {$inst findITerm [lindex $pin 1]}]
  set cell clock_memory_[string map {. _ \\ {}} [string trimright $prefix .]]
  lassign [hang_and_aim $iterms $root [expr {$collar - $::lead}] \
    [list clock_mid [get_pins "$name/[lindex $pins 0 1]"] $::clock_scene] $cell 0.12] arrival tap distance
  puts [format "clock balance: memory %s at %.3f ns, %.3f ns ahead of its collar, tap %s %.0f um away" \
    $name $arrival [expr {$collar - $arrival}] $tap $distance]
}

# Keep the trunk and the cells added here as they are
foreach name $::clock_trunk_cells {
  set_dont_touch [get_cells $name]
  if {![dict exists $::clock_strips $name]} {
    set_dont_touch [get_nets ${name}_net]
  }
}
