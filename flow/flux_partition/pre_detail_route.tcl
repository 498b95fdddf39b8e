# Decoupling cells ahead of detailed routing

# Sum the area of the standard cells, fill and decap left out
proc cell_area {kind} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set decap [string match sg13g2_decap_* $name]
    if {[$master isBlock] || [string match sg13g2_fill_* $name] || ($kind eq "decap") != $decap} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$area / $dbu / $dbu}
}

# Place decap worth 5 % of the cell area where the grid drops most
# Decap cells placed now are routed around, so they break no spacing rule,
# while the fill after routing uses plain fill cells. The capacitance is
# counted in cells of decap_8, 0.01 each, so the target sets their number.
set cells [cell_area cells]
set decap_8 [expr {3.84 * 3.78}]
set count [expr {int(ceil(0.05 * $cells / $decap_8))}]
set_pdnsim_net_voltage -net VDD -voltage 1.08
analyze_power_grid -net VDD
insert_decap -target_cap [expr {$count * 0.01}] -cells {sg13g2_decap_8 0.01 sg13g2_decap_4 0.005}
global_connect
puts [format "decap: %.0f um2, %.2f %% of %.0f um2 of cells" [cell_area decap] \
  [expr {100.0 * [cell_area decap] / $cells}] $cells]
