# Global routing set-up

# Read the constraints against the built tree, scan shift beside them
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] wire_rc.tcl]

# Set the routing layers, with some room kept on the lower ones
# The spine's cells stand far apart, so pin access takes less of Metal2 and
# Metal3 than in a full block, and the channels carry only wires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.05

# Guard the nets that cross a partition's edge against antennas
# The checker sees a partition only through the antenna areas of its
# abstract, so a long top wire into one of its inputs, or from one of its
# outputs to a gate here, can break the rule inside the merged GDS while the
# checker sees nothing. A diode goes beside
# each partition input and beside each gate that a partition drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# Place one diode on a net at a point in database units
# A clock net of the trunk is held as dont_touch, which also refuses the
# diode, so the hold is lifted while it is joined.
proc add_diode {block diode net x y} {
  set name "edge_diode_[incr ::edge_diodes]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
}
set ::edge_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flux_partition"} continue
  set north [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$north ? [$box yMin] - round(4.0 * $dbu) : [$box yMax] + round(1.0 * $dbu)}]
      add_diode $block $diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode $net $x $y
      }
    }
  }
}
puts "pre global route: $::edge_diodes diodes at the partitions' edges"
global_connect
detailed_placement
