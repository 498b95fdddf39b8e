# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set centre [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / 0.48) * 0.48}]

# Order the pins by interface, from the clock westwards
# The samples lie next to the centre, above the channel that carries them
# south, and the flux words come back up the same way. The east half of the
# edge is left to the template memory.
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set groups [list \
  [concat [bits sample_tdata 64] sample_tuser sample_tvalid [bits sample_tag 4]] \
  [concat [bits flux_tdata 32] [bits flux_tuser 7] flux_tvalid] \
  [concat cfg_req cfg_write [bits cfg_addr 11] [bits cfg_wdata 32]] \
  [concat cfg_ack cfg_error cfg_clear_busy [bits cfg_rdata 32]] \
  [concat [bits event_tdata 64] event_tvalid event_tready] \
  [concat bist_enable bist_men bist_wen bist_port [bits bist_addr 8] bist_data bist_clear [bits bist_fail 7]] \
  [concat test_mode scan_en [bits scan_in 4] [bits scan_out 4]] \
]

# Place every pin on Metal4 at the north edge
# Pitch and gaps are whole Metal4 tracks of 0.48 um.
set pitch 2.4
set group_gap 12.0
set pin_size {0.30 1.00}
place_pin -pin_name core_clk -layer Metal4 -location [list $centre $die_top] -pin_size $pin_size -force_to_die_boundary

# Put the reset beside the clock
# Its tree reaches every flop, like the clock's, so it starts from the centre
# of the edge.
place_pin -pin_name core_rst_n -layer Metal4 -location [list [expr {$centre + $group_gap}] $die_top] -pin_size $pin_size -force_to_die_boundary
set x [expr {$centre - $group_gap}]
foreach group $groups {
  foreach pin $group {
    place_pin -pin_name $pin -layer Metal4 -location [list $x $die_top] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x - $pitch}]
  }
  set x [expr {$x - $group_gap}]
}
puts "pins placed from [format %.1f $x] to $centre um"
