# Port buffers at their pins, then setup repair after placement sizing

# Move each port's buffer next to its pin
# Global placement puts a port's buffer beside the logic that it serves, up
# to 1.6 mm inside the die, so the integrator's driver or load would see
# that whole wire on the pin. The buffer goes to the core's edge at its
# pin instead, the legalizer finds it a site, and repair then buffers the
# wire behind it. A port buffer is the one cell on the port's net, a buffer
# or, where synthesis inverts the port, an inverter.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
set kept {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    lappend kept [$bterm getName]
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
    lappend kept [$bterm getName]
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port buffers: $moved moved to their pins, [llength $kept] ports without one buffer: [lrange $kept 0 9]"
detailed_placement
estimate_parasitics -placement
repair_design

# Repair setup before legalization
# Hold waits for the clock tree, since the clocks are still ideal here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
