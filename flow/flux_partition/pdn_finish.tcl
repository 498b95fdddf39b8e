# Widen the supply pins

# The TopMetal1 straps are the partition's supply pins, and the top's current
# runs along them from its TopMetal2 straps to the rest of the die, a leg
# that neither level's drop analysis sees in full. At 6 um they carried that
# leg at about 0.9 % of the supply, against 0.4 % in the plan's budget. Only
# the TopMetal1 metal widens: the via stacks down to the rails keep their
# 6 um arrays, so the tracks below are the same as before. Each pin shape
# widens with its strap.
set pin_width 16.0
set narrow 6.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set narrow_dbu [expr {round($narrow * $dbu)}]
set grow [expr {round(($pin_width - $narrow) * $dbu / 2.0)}]

set straps 0
set pins 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box getDX] != $narrow_dbu} continue
      set x0 [expr {[$box xMin] - $grow}]
      set x1 [expr {[$box xMax] + $grow}]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $tm1 $x0 $y0 $x1 $y1 $shape
      incr straps
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $tm1 || [$box getDX] != $narrow_dbu} continue
        set x0 [expr {[$box xMin] - $grow}]
        set x1 [expr {[$box xMax] + $grow}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $tm1 $x0 $y0 $x1 $y1
        incr pins
      }
    }
  }
}
if {$straps == 0 || $straps != $pins} {
  error "pdn_finish: $straps TopMetal1 straps and $pins pin shapes widened; expected equal and more than none"
}
puts [format "pdn_finish: %d TopMetal1 straps and their pins widened from %.1f to %.1f um" $straps $narrow $pin_width]

# Check that each rail holds together
foreach name {VDD VSS} {
  check_power_grid -net $name
}
