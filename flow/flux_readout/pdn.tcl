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

# Size the TopMetal2 straps so that one strap bridges each spine edge
# The partitions' TopMetal1 pins stop short of their pin edge, and the
# spine's TopMetal1 may not enter a partition, so a strap of the usual width
# would feed the spine only through the narrow channels. One VSS strap
# straddles one edge of the spine and one VDD strap the other, each wide
# enough to land vias on the pins on one side and on the spine's
# straps on the other. The pitch is the shortest that places both and keeps
# TopMetal2 at two thirds of the area at most.
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set spine_y0 0
set spine_y1 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flux_partition"} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_y0 [expr {max($spine_y0, [$box yMax] / double($dbu))}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin] / double($dbu))}]
  }
}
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
set pin_gap [expr {([$master getHeight] - $pin_top) / double($dbu)}]
set on_pins 3.0
set on_spine 7.0
set strap_w [expr {$pin_gap + $on_pins + $on_spine}]
set south_bridge [expr {$spine_y0 - $pin_gap - $on_pins}]
set north_bridge [expr {$spine_y1 - $on_spine}]
set span [expr {$north_bridge - $south_bridge}]
set strap_pitch [expr {ceil(2.0 * $strap_w / 0.66 * 100.0) / 100.0}]
while {1} {
  set apart [expr {fmod($span, $strap_pitch)}]
  if {min($apart, $strap_pitch - $apart) >= $strap_w + 2.0} break
  set strap_pitch [expr {$strap_pitch + 0.01}]
}

# Start the pattern at whichever bridge leaves the shorter gap to the other
# The offset counts to the middle of the first strap.
if {$apart <= $strap_pitch / 2.0} {
  set first $south_bridge
  set strap_spacing [expr {$apart - $strap_w}]
} else {
  set first $north_bridge
  set strap_spacing [expr {$strap_pitch - $apart - $strap_w}]
}
set strap_offset [expr {fmod($first + $strap_w / 2.0 - $core_y0, $strap_pitch)}]
puts [format "pdn: TopMetal2 straps %.2f um wide every %.2f um, bridges at y = %.2f and %.2f" \
  $strap_w $strap_pitch $south_bridge $north_bridge]

# Build the spine's grid and the TopMetal2 straps across the whole core
# TopMetal2 carries supply only. Its straps run east and west over the
# partitions as well, where TopMetal1 belongs to the partitions' own grid.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 20.0 -offset 8.0
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_w -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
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
