# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Read the spine and the channel off the placed partitions
proc box_of {block dbu name} {
  set box [[$block findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($dbu)}
  }]
}
lassign [box_of $block $dbu u_partition_0] - - south_west_x1 spine_y0
lassign [box_of $block $dbu u_partition_2] - spine_y1 - -
lassign [box_of $block $dbu u_partition_3] north_east_x0 - - -
set spine_mid [expr {($spine_y0 + $spine_y1) / 2.0}]
set channel_mid [expr {($south_west_x1 + $north_east_x0) / 2.0}]

# Collect ports by pattern, bits in ascending order
proc ports_of {args} {
  set names {}
  foreach pattern $args {
    set found [lmap port [get_ports $pattern] { get_name $port }]
    if {![llength $found]} {
      error "io: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Ports of partition p, in the order of their bits
proc partition_ports {index} {
  set names {}
  for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
    lappend names "sample_tdata\[$bit\]"
  }
  lappend names "sample_tuser\[$index\]" "sample_tvalid\[$index\]"
  return $names
}
proc flux_ports {index} {
  set names {}
  for {set bit [expr {32 * $index}]} {$bit < 32 * ($index + 1)} {incr bit} {
    lappend names "flux_tdata\[$bit\]"
  }
  for {set bit [expr {7 * $index}]} {$bit < 7 * ($index + 1)} {incr bit} {
    lappend names "flux_tuser\[$bit\]"
  }
  lappend names "flux_tvalid\[$index\]"
  return $names
}

# Place a row of pins along an edge, alternating between two layers
# Positions step by the pitch from the centre of the row, snapped to the
# tracks of both layers.
set placed {}
proc place_row {names edge centre pitch layers} {
  upvar placed placed
  upvar die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  set count [llength $names]
  set track [expr {$edge in {left right} ? 0.42 : 0.48}]
  set start [expr {round(($centre - ($count - 1) * $pitch / 2.0) / $track) * $track}]
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      left { set location [list $die_x0 $along] }
      right { set location [list $die_x1 $along] }
      top { set location [list $along $die_y1] }
      bottom { set location [list $along $die_y0] }
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
  }
  puts [format "io: %d pins on the %s edge, centred at %.2f, pitch %.2f um, on %s" \
    $count $edge $centre $pitch [join $layers " and "]]
}

# Place the clock and reset at the southwest corner
place_row {core_clk} left [expr {$die_y0 + 20.0}] 0.84 {Metal5}
place_row {core_rst_n} left [expr {$die_y0 + 26.0}] 0.84 {Metal3}

# Place the sample streams within the spine's span, the flux words beside it
# South partitions take the lower half and north ones the upper half.
set samples [concat [partition_ports 0] [partition_ports 1] [partition_ports 2] [partition_ports 3]]
place_row $samples left $spine_mid 0.84 {Metal3 Metal5}
set samples_span [expr {[llength $samples] * 0.84 / 2.0}]
set south_flux [concat [flux_ports 0] [flux_ports 1]]
set north_flux [concat [flux_ports 2] [flux_ports 3]]
set flux_span [expr {[llength $south_flux] * 0.84 / 2.0}]
place_row $south_flux left [expr {$spine_mid - $samples_span - $flux_span - 2.0}] 0.84 {Metal3 Metal5}
place_row $north_flux left [expr {$spine_mid + $samples_span + $flux_span + 2.0}] 0.84 {Metal3 Metal5}

# Place the events at the spine's east end
set events [ports_of event_tready event_tvalid event_tlast event_tdata*]
place_row $events right $spine_mid 0.84 {Metal3 Metal5}

# Place APB, the ramp strobe and the test pins over the channel
set north [ports_of pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* \
  apb_prdata* apb_pready apb_pslverr ramp_start test_mode scan_en scan_in* scan_out* \
  mbist_run mbist_done mbist_fail]
place_row $north top $channel_mid 0.96 {Metal2 Metal4}

# Check that every port has a place
set missing {}
foreach port [get_ports *] {
  if {[get_name $port] ni $placed} {
    lappend missing [get_name $port]
  }
}
if {[llength $missing]} {
  error "io: ports without a place: $missing"
}
puts "io: [llength $placed] pins placed"
