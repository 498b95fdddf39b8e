# Memory clocks ahead of their read registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set lead 0.3

estimate_parasitics -placement
set scenes [lmap scene [sta::scenes] {$scene name}]
set ::macro_clock_scene [lindex [concat [lsearch -inline -all -glob $scenes slow*] $scenes] 0]

# Read the rising clock edge at a pin, midway between early and late
# An inverted pin (sense 1) shows that edge as a fall.
proc clock_arrival {pin {sense 0}} {
  with_output_to_variable text [list report_arrival -scene $::macro_clock_scene -digits 4 $pin]
  set mark [expr {$sense ? "f" : "r"}]
  foreach line [split $text \n] {
    if {[string match "(core_clk ^)*" $line] && [regexp " $mark (\[0-9.-\]+):(\[0-9.-\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc centre {box dbu} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Collect the nets of a tree below its root, with their sense and driver
# Only nets that a buffer or inverter of the tree drives can take a tap. The
# root's own driver, a port or a weak clock gate, would slow every register.
# Nets kept as they are, those of memories already hung, are left out.
proc tree_nets {root dbu} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net sense
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && ![$net isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      lappend found [list $net $sense $driver [centre [[$driver getInst] getBBox] $dbu]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
        continue
      }
      set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$kind eq "inv" ? !$sense : $sense}]]
      }
    }
  }
  return $found
}

# Pick the tree net whose driver gives the aimed arrival behind one cell
# The cell stands beside the tap's driver and drives the wire to the memory
# alone, so that wire delays no register of the tree. It is priced at
# 0.3 ps a micron, and longer wires get stronger cells.
proc pick_tap {nets aim x y cell_delay} {
  set best ""
  foreach entry $nets {
    lassign $entry net sense driver place
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance > 900.0} {
      continue
    }
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set arrival [clock_arrival [get_pins $name] $sense]
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival + $cell_delay + 0.0003 * $distance - $aim)}]
    set cost [expr {$error + 0.00005 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $sense $distance $place]
    }
  }
  return $best
}

# Hang a memory's clock pins on a tap through one cell beside the tap
proc hang_memory {inst pins tap sense distance place pin_x pin_y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output [$block findNet "${name}_net"]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_net"]
  }
  $output setDoNotTouch 0
  set old [$block findInst $name]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    odb::dbInst_destroy $old
  }
  set size [expr {$distance > 500.0 ? 16 : $distance > 250.0 ? 8 : 4}]
  set master [[ord::get_db] findMaster [expr {$sense ? "sg13g2_inv_$size" : "sg13g2_buf_$size"}]]
  set cell [odb::dbInst_create $block $master $name]
  lassign $place tap_x tap_y
  set toward [expr {min(1.0, 10.0 / max($distance, 1.0))}]
  $cell setLocation [expr {round(($tap_x + $toward * ($pin_x - $tap_x)) * $dbu)}] \
    [expr {round(($tap_y + $toward * ($pin_y - $tap_y)) * $dbu)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $tap
  [$cell findITerm [expr {$sense ? "Y" : "X"}]] connect $output
  foreach pin $pins {
    set iterm [$inst findITerm [lindex $pin 0]]
    $iterm disconnect
    $iterm connect $output
  }
  estimate_parasitics -placement
  clock_arrival [get_pins "[$inst getName]/[lindex $pins 0 0]"]
}

# Group the held pins by memory
set memories {}
foreach entry $::macro_clock_pins {
  lassign $entry inst pin net
  dict lappend memories [$inst getName] [list $pin $net]
}

# Join each memory's clock pins through one cell to an earlier tap of its tree
# The aim is the mean arrival at the memory's own read registers, less the
# lead, so the memory's read access gets that much more of the cycle.
dict for {name pins} $memories {
  set inst [$block findInst $name]
  set root [$block findNet [lindex $pins 0 1]]
  set prefix [string range $name 0 [string last . $name]]
  set registers {}
  foreach other [$block getInsts] {
    if {[string match sg13g2_sdf* [[$other getMaster] getName]] && [string first $prefix [$other getName]] == 0} {
      set arrival [clock_arrival [get_pins "[$other getName]/CLK"]]
      if {$arrival ne ""} {
        lappend registers $arrival
      }
    }
  }
  if {![llength $registers]} {
    error "macro clocks: no read registers of $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set aim [expr {$mean - $lead}]

  lassign [centre [[$inst findITerm [lindex $pins 0 0]] getBBox] $dbu] pin_x pin_y
  lassign [centre [$inst getBBox] $dbu] macro_x macro_y
  set cell_y [expr {$pin_y < $macro_y ? $pin_y - 14.0 : $pin_y + 14.0}]
  set nets [tree_nets $root $dbu]
  set cell "macro_clock_[string map {. _ \\ {}} [string trimright $prefix .]]"

  # Try again with the cell delay that the last try showed, and keep the best
  set tried {}
  set cell_delay 0.12
  for {set try 0} {$try < 4} {incr try} {
    set choice [lrange [pick_tap $nets $aim $pin_x $cell_y $cell_delay] 1 end]
    set arrival [hang_memory $inst $pins {*}$choice $pin_x $cell_y $cell]
    set miss [expr {$arrival - $aim}]
    lappend tried [list [expr {abs($miss)}] $arrival $choice]
    if {abs($miss) < 0.03} {
      break
    }
    set cell_delay [expr {$cell_delay + $miss}]
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] error arrival best
  if {$best ne $choice} {
    set arrival [hang_memory $inst $pins {*}$best $pin_x $cell_y $cell]
  }
  set_dont_touch [get_cells $cell]
  set_dont_touch [get_nets ${cell}_net]
  puts [format "macro clocks: %s at %.3f ns, %.3f ns ahead of its %d read registers (%.3f ns), tap %s %.0f um away" \
    $name $arrival [expr {$mean - $arrival}] [llength $registers] $mean [[lindex $best 0] getName] [lindex $best 2]]
}
