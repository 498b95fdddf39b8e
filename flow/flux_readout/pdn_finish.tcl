# Power grid trimming and supply taps

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tm2 [$tech findLayer TopMetal2]
set tap_w [expr {round(10.0 * $dbu)}]
set gap [expr {round(3.0 * $dbu)}]

# Widen each tap's stub beyond its pin
# A stub as narrow as the pin took about a third of the static drop, since
# every stub carries a fifth of its net's current for up to 130 um.
set stub_w [expr {round(28.0 * $dbu)}]

# Take the spine's TopMetal1 straps off the partitions and the channels
# TopMetal1 over a partition belongs to its own grid, and the straps that
# miss its pins would otherwise cross it. The channels hold no rows, and
# their wires need the tracks. Vias on the removed stretch go too.
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set tm1 [$tech findLayer TopMetal1]
set outlines {}
set channel_x0 0
set channel_x1 [$die xMax]
set spine_y0 0
set spine_y1 [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flux_partition"} continue
  set box [$inst getBBox]
  lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$die dx] / 2} {
    set channel_x0 [expr {max($channel_x0, [$box xMax])}]
  } else {
    set channel_x1 [expr {min($channel_x1, [$box xMin])}]
  }
  if {[$inst getOrient] eq "R0"} {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  }
}
# The stretch reaches 30 um into the spine, where the channels' wires fan
# out, and the rails there take their supply from the next straps.
set mouth [expr {round(30.0 * $dbu)}]
lappend outlines [list $channel_x0 [$die yMin] $channel_x1 [expr {$spine_y0 + $mouth}]] \
  [list $channel_x0 [expr {$spine_y1 - $mouth}] $channel_x1 [$die yMax]]

set trimmed 0
foreach outline $outlines {
  lassign $outline out_x0 out_y0 out_x1 out_y1
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      set removed {}
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tm1} continue
        if {[$box xMax] <= $out_x0 || [$box xMin] >= $out_x1
            || [$box yMax] <= $out_y0 || [$box yMin] >= $out_y1} continue
        lappend removed [list [$box xMin] [$box xMax]]
        set shape [$box getWireShapeType]
        set pieces [list [list [$box yMin] $out_y0] [list $out_y1 [$box yMax]]]
        set x0 [$box xMin]
        set x1 [$box xMax]
        odb::dbSBox_destroy $box
        foreach piece $pieces {
          lassign $piece y0 y1
          if {$y1 > $y0} {
            odb::dbSBox_create $wire $tm1 $x0 $y0 $x1 $y1 $shape
          }
        }
        incr trimmed
      }
      foreach box [$wire getWires] {
        if {![$box isVia] || "TopMetal1" ni [via_layers $box]} continue
        if {[$box yMax] <= $out_y0 || [$box yMin] >= $out_y1} continue
        foreach span $removed {
          lassign $span x0 x1
          if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
            odb::dbSBox_destroy $box
            break
          }
        }
      }
    }
  }
}
puts "pdn_finish: $trimmed TopMetal1 straps taken off the partitions and channels"

# Move the narrow TopMetal2 strips along the core's edges clear of the straps
# The grid builder joins the TopMetal1 stubs in the halo beyond each row of
# partitions by a strip 2 um wide. Beside the south row's outermost strap it
# stands 4.76 um off, where the kit asks for 5 um next to a wide strap
# (TM2.bR), so such a strip moves away from the strap, with its vias. Taking
# the strips out instead left the halo's cells on the rails alone, and the
# drop there rose to 2.3 %.
set strip_max [expr {round(10.0 * $dbu)}]
set clear [expr {round(5.5 * $dbu)}]
set wide {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2 && [$box getDY] >= $strip_max} {
        lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set moved 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    set strips {}
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box getDY] >= $strip_max} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set shift 0
      foreach strap $wide {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 <= $x0 || $sx0 >= $x1} continue
        if {$sy0 >= $y1 && $sy0 - $y1 < $clear} {
          set shift [expr {$sy0 - $y1 - $clear}]
        } elseif {$sy1 <= $y0 && $y0 - $sy1 < $clear} {
          set shift [expr {$clear - ($y0 - $sy1)}]
        }
      }
      if {$shift != 0} {
        lappend strips [list $box $x0 $y0 $x1 $y1 $shift]
      }
    }
    if {![llength $strips]} continue

    # Move the vias that land on a strip, then the strip
    foreach via_box [$wire getWires] {
      if {![$via_box isVia] || [lindex [via_layers $via_box] 1] ne "TopMetal2"} continue
      foreach strip $strips {
        lassign $strip box x0 y0 x1 y1 shift
        if {[$via_box xMin] < $x0 || [$via_box xMax] > $x1 || [$via_box yMin] < $y0 || [$via_box yMax] > $y1} continue
        set via [$via_box getBlockVia]
        if {$via eq "NULL"} {
          set via [$via_box getTechVia]
        }
        lassign [$via_box getViaXY] via_x via_y
        set via_shape [$via_box getWireShapeType]
        odb::dbSBox_destroy $via_box
        odb::dbSBox_create $wire $via $via_x [expr {$via_y + $shift}] $via_shape
        break
      }
    }
    foreach strip $strips {
      lassign $strip box x0 y0 x1 y1 shift
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $tm2 $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}] $shape
      incr moved
    }
  }
}
puts "pdn_finish: $moved narrow TopMetal2 strips moved 5.5 um clear of the straps"

# Tap k stands at k sixths of the die width, VDD and VSS alternating
# North: VDD at 1, 3 and 5, VSS at 2 and 4. South: the other way round.
set taps {}
foreach k {1 2 3 4 5} {
  set x [expr {[$die xMin] + round(($k * [$die dx] / 6.0) / 10.0) * 10}]
  lappend taps [list north [expr {$k % 2 ? "VDD" : "VSS"}] $x]
  lappend taps [list south [expr {$k % 2 ? "VSS" : "VDD"}] $x]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Straps of a net on TopMetal2 that span the given stretch of x
proc straps_over {net layer x0 x1} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer
          && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
        lappend found $box
      }
    }
  }
  return $found
}

# Open a gap in the other net's straps where a stub passes
# Vias up to the strap that the gap leaves without metal go with it.
proc cut_gap {net layer x0 y0 x1 y1} {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![overlaps $box $x0 $y0 $x1 $y1]} continue
      if {[$box isVia]} {
        if {[lindex [via_layers $box] 1] eq [$layer getName]} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getTechLayer] ne $layer} continue
      set left [list [$box xMin] [$box yMin] $x0 [$box yMax]]
      set right [list $x1 [$box yMin] [$box xMax] [$box yMax]]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach piece [list $left $right] {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0} {
          odb::dbSBox_create $wire $layer $px0 $py0 $px1 $py1 $shape
        }
      }
    }
  }
}

# Find the span of the partitions' supply pins
set pins_y0 1e12
set pins_y1 -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flux_partition"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] ne "TopMetal1"} continue
      set pins_y0 [expr {min($pins_y0, [$box yMin])}]
      set pins_y1 [expr {max($pins_y1, [$box yMax])}]
    }
  }
}
set landing [expr {round(3.0 * $dbu)}]

# A stub runs across every strap of its net in the outermost band pitch, the
# gap's straps and the strap of the band next to the far edge
set reach [expr {round($::band_pitch * $dbu)}]

foreach tap $taps {
  lassign $tap edge name x
  set net [$block findNet $name]
  set other [$block findNet [expr {$name eq "VDD" ? "VSS" : "VDD"}]]
  set x0 [expr {$x - $stub_w / 2}]
  set x1 [expr {$x + $stub_w / 2}]

  # Reach the nearest strap of the tap's own net that crosses the
  # partitions' supply pins
  # A strap in the strip between a partition and the die edge meets no pin,
  # so a tap ending there would feed the grid through narrow stubs only.
  set straps {}
  foreach box [straps_over $net $tm2 $x0 $x1] {
    if {[$box yMax] >= $pins_y0 + $landing && [$box yMin] <= $pins_y1 - $landing} {
      lappend straps $box
    }
  }
  if {![llength $straps]} {
    error "pdn_finish: no $name strap on TopMetal2 over the partitions' pins spans x = [expr {$x / double($dbu)}]"
  }
  if {$edge eq "north"} {
    set strap [lindex $straps 0]
    foreach box $straps {
      if {[$box yMax] > [$strap yMax]} { set strap $box }
    }
    set y0 [$strap yMin]
    foreach box $straps {
      if {[$strap yMax] - [$box yMax] <= $reach} { set y0 [expr {min($y0, [$box yMin])}] }
    }
    set y1 [$die yMax]
  } else {
    set strap [lindex $straps 0]
    foreach box $straps {
      if {[$box yMin] < [$strap yMin]} { set strap $box }
    }
    set y0 [$die yMin]
    set y1 [$strap yMax]
    foreach box $straps {
      if {[$box yMin] - [$strap yMin] <= $reach} { set y1 [expr {max($y1, [$box yMax])}] }
    }
  }
  cut_gap $other $tm2 [expr {$x0 - $gap}] $y0 [expr {$x1 + $gap}] $y1

  # Draw the stub and its pin
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $tm2 $x0 $y0 $x1 $y1 STRIPE
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
  }
  set pin [odb::dbBPin_create $term]
  set pin_x0 [expr {$x - $tap_w / 2}]
  set pin_x1 [expr {$x + $tap_w / 2}]
  if {$edge eq "north"} {
    odb::dbBox_create $pin $tm2 $pin_x0 [expr {$y1 - $tap_w}] $pin_x1 $y1
  } else {
    odb::dbBox_create $pin $tm2 $pin_x0 $y0 $pin_x1 [expr {$y0 + $tap_w}]
  }
  $pin setPlacementStatus FIRM
  puts [format "pdn_finish: %s tap on the %s edge at (%.2f, %.2f) on TopMetal2, pin %.1f um and stub %.1f um wide" \
    $name $edge [expr {$x / double($dbu)}] [expr {($edge eq "north" ? $y1 : $y0) / double($dbu)}] \
    [expr {$tap_w / double($dbu)}] [expr {$stub_w / double($dbu)}]]
}

# Check that each rail holds together
foreach name {VDD VSS} {
  check_power_grid -net $name
}
