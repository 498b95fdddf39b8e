# Top power grid

# Remove the stubs of rows that the row cut left in the channels' mouths
# They would carry rails with no cell and via stacks in the way of the
# channels' wires.
set block [ord::get_db_block]
set channel_x0 0
set channel_x1 [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flux_partition"} continue
  set box [$inst getBBox]
  if {[$box xMin] < [[$block getDieArea] dx] / 2} {
    set channel_x0 [expr {max($channel_x0, [$box xMax])}]
  } else {
    set channel_x1 [expr {min($channel_x1, [$box xMin])}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1} {
    odb::dbRow_destroy $row
  }
}

# Join the supply pins
# The memories' array supply VDDARRAY! runs on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the rows of partitions and the reach of their supply pins
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flux_partition"} continue
  set master [$inst getMaster]
  dict set rows [expr {[[$inst getBBox] yMin] / double($dbu)}] [$inst getOrient]
}
set partition_h [expr {[$master getHeight] / double($dbu)}]
set pin_top 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
        set pin_top [expr {max($pin_top, [$shape yMax])}]
      }
    }
  }
}
set pin_gap [expr {$partition_h - $pin_top / double($dbu)}]

# Take the bands of the partition's hand-off rule
# The partition keeps its TopMetal2 fill out of 15 bands, 35 um wide, whose
# centres are spread evenly from about 0.26 um below its south edge to as
# far above its north edge, at a pitch on a grid of 0.01 um. The bands are symmetric about its midline, so the R0
# and MX rows see the same ones. Each band takes one strap with 3.5 um to the
# fill on either side. The outermost strap at the pin edge reaches into the
# spine and feeds the spine's TopMetal1 straps, and the one at the far edge
# takes the supply taps.
set band_count 15
set band_pitch [expr {round(($partition_h + 0.52) / ($band_count - 1) * 100.0) / 100.0}]
set band_first [expr {($partition_h - ($band_count - 1) * $band_pitch) / 2.0}]
set band_width 35.0
set strap_w [expr {$band_width - 2 * 3.5}]
set on_pins [expr {$band_first + $strap_w / 2.0 - $pin_gap}]
if {$on_pins < 2.0} {
  error [format "pdn: the outermost straps cross the partitions' supply pins by %.2f um only" $on_pins]
}
puts [format "pdn: TopMetal2 straps %.2f um wide every %.2f um in each row of partitions, %.2f um over the pin ends" \
  $strap_w $band_pitch $on_pins]

# Build the spine's grid and the straps over both rows
# TopMetal2 carries supply only. Each row gets its own set of straps, so the
# spine's height need not be a multiple of the band pitch. The south row
# starts with VSS and the north row with VDD, so that the straps at the two
# spine edges carry one net each. Nets alternate from band to band, and the
# offset counts to the middle of a strap.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 20.0 -offset 8.0
dict for {row_y orient} $rows {
  set nets [expr {$orient eq "R0" ? {VSS VDD} : {VDD VSS}}]
  foreach net $nets first {0 1} count [list [expr {($band_count + 1) / 2}] [expr {$band_count / 2}]] {
    set offset [expr {$row_y + $band_first + $first * $band_pitch - $core_y0}]
    add_pdn_stripe -grid core -layer TopMetal2 -nets $net -width $strap_w -pitch [expr {2.0 * $band_pitch}] \
      -offset $offset -number_of_straps $count
  }
  puts [format "pdn: row at y = %.2f, %s, straps from y = %.2f, %s first" \
    $row_y $orient [expr {$row_y + $band_first}] [lindex $nets 0]]
}
# Fill the free gap beside the far-edge band with the other net
# The partition keeps its fill out of the gap between the two outermost bands
# at each edge as well. The taps of the row's other net feed the strap of the
# band next to the far edge, and for both rows that net has only two taps,
# so its straps carry the most current. Two more straps of that net fill the
# gap, 5 um apart from each other and from the neighbouring straps, each
# under the 30 um above which the kit asks for slits in TopMetal2.
set gap_space 5.0
dict for {row_y orient} $rows {
  if {$orient eq "R0"} {
    set net VDD
    set lo [expr {$row_y + $band_first + $strap_w / 2.0 + $gap_space}]
  } else {
    set net VSS
    set lo [expr {$row_y + $band_first + ($band_count - 2) * $band_pitch + $strap_w / 2.0 + $gap_space}]
  }
  set hi [expr {$lo + $band_pitch - $strap_w - 2 * $gap_space}]
  set gap_w [expr {floor(($hi - $lo - $gap_space) / 2.0 / 0.02) * 0.02}]
  foreach k {0 1} {
    add_pdn_stripe -grid core -layer TopMetal2 -nets $net -width $gap_w -pitch [expr {2.0 * $band_pitch}] \
      -offset [expr {$lo + $k * ($gap_w + $gap_space) + $gap_w / 2.0 - $core_y0}] -number_of_straps 1
  }
  puts [format "pdn: two %s straps %.2f um wide in the gap from y = %.2f to %.2f" $net $gap_w $lo $hi]
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the straps to the partitions' TopMetal1 supply pins
define_pdn_grid -macro -name partitions -cells flux_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Cross the memories' Metal4 supply pins with Metal5 stripes
define_pdn_grid -macro -name memories -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
