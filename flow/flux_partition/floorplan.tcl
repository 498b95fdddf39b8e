# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find one macro by its master and instance path
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

set single RM_IHPSG13_1P_256x64_c2_bm_bist
set dual RM_IHPSG13_2P_256x32_c2_bm_bist
set template [find_macro $single *u_trigger_fit.u_template.*]
set history [find_macro $single *u_trigger_fit.u_history.*]
set state [find_macro $dual *u_flux_unwrap.u_state.*]
set sums_i_0 [find_macro $dual u_ramp_accumulator_0.u_sums_i.*]
set sums_q_0 [find_macro $dual u_ramp_accumulator_0.u_sums_q.*]
set sums_i_1 [find_macro $dual lane_1.u_ramp_accumulator.u_sums_i.*]
set sums_q_1 [find_macro $dual lane_1.u_ramp_accumulator.u_sums_q.*]

set single_w [expr {[[$template getMaster] getWidth] / double($dbu)}]
set single_h [expr {[[$template getMaster] getHeight] / double($dbu)}]
set dual_w [expr {[[$state getMaster] getWidth] / double($dbu)}]
set dual_h [expr {[[$state getMaster] getHeight] / double($dbu)}]

# Round a width up or down to whole sites of 0.48 um
proc sites_up {width} {
  expr {ceil($width / 0.48 - 1e-6) * 0.48}
}
proc sites_down {width} {
  expr {floor($width / 0.48 + 1e-6) * 0.48}
}

# Place a macro by its lower left corner
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Lay out the columns around the repeater channel
# The history memory sits flush west in the middle row, so the channel east of
# it lies near the centre of the pin edge. Each lane's sum memories share a
# column, lane 0 west and lane 1 east, right next to the channel.
set channel 100.0
set channel_x0 [expr {$core_x0 + [sites_up $single_w]}]
set channel_x1 [expr {$channel_x0 + [sites_down $channel]}]
set west_x [expr {$channel_x0 - [sites_up $dual_w]}]

# Stack the rows from the south edge
# SRAM pins lie on the bottom edge in R0, so MX turns them north. The band
# between the two sum rows holds both lanes' CORDICs, products and sums.
# The band's share follows from the unit areas, 480,000 um2 of the CORDIC band
# against 306,000 um2 of the north band, which also holds the template.
set free_h [expr {$core_y1 - $core_y0 - 3 * $dual_h - 4.0}]
set core_w [expr {$core_x1 - $core_x0}]
set template_area [expr {$single_w * $single_h}]
set cordic_band [expr {floor(480.0 * ($free_h * $core_w - $template_area) / (786.0 * $core_w))}]
set back_to_back 4.0
set q_y $core_y0
set i_y [expr {$q_y + $dual_h + $cordic_band}]
set middle_y [expr {$i_y + $dual_h + $back_to_back}]

put $sums_q_0 $west_x $q_y MX
put $sums_q_1 $channel_x1 $q_y MX
put $sums_i_0 $west_x $i_y R0
put $sums_i_1 $channel_x1 $i_y R0
put $history $core_x0 $middle_y MX
put $state $channel_x1 $middle_y MX
put $template [expr {$core_x0 + [sites_down [expr {$core_x1 - $core_x0 - $single_w}]]}] [expr {$core_y1 - $single_h}] R0

# Keep cells clear of the macros
# The pin edge gets a wider halo for the escape routes of the macro pins.
set pin_halo 10.0
set halo 3.0
foreach inst [list $sums_q_0 $sums_q_1 $sums_i_0 $sums_i_1 $history $state $template] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $halo}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {$y0 - $halo}]
    set y1 [expr {$y1 + $pin_halo}]
  } else {
    set y0 [expr {$y0 - $pin_halo}]
    set y1 [expr {$y1 + $halo}]
  }
  create_blockage -region [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
    [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}

# Keep logic out of the repeater channel
# A soft blockage holds global placement out, while repair may still put its
# buffers there.
set channel_y0 [expr {[[$sums_i_0 getBBox] yMin] / double($dbu)}]
set channel_y1 [expr {[[$state getBBox] yMax] / double($dbu)}]
create_blockage -region [list [expr {$channel_x0 + $halo}] $channel_y0 [expr {$channel_x1 - $halo}] $channel_y1] -soft

# Keep logic out of the pocket west of the lane 0 I-sum memory
# The history memory closes it to the north, so logic of the band above that
# the placer puts there would route round the memory.
set pocket_x1 [expr {[[$sums_i_0 getBBox] xMin] / double($dbu) - $halo}]
if {$pocket_x1 > $core_x0} {
  set pocket_y0 [expr {[[$sums_i_0 getBBox] yMin] / double($dbu)}]
  set pocket_y1 [expr {[[$history getBBox] yMin] / double($dbu)}]
  create_blockage -region [list $core_x0 $pocket_y0 $pocket_x1 $pocket_y1] -soft
}

puts "floorplan: channel from $channel_x0 to $channel_x1 um, rows at $q_y, $i_y and $middle_y um"
