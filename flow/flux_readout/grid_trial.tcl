# Static drop trial of the top's supply grid
#
# A quick reading of a grid before sign-off's own analysis, which needs the
# workload's power: every partition draws POWER_MW, the top's own cells draw
# what the timer gives them without activity, and each rail is fed at its
# block pins (the taps), as sign-off feeds it. The partitions' TopMetal1
# pins count as wires, as in sign-off's analysis of the top. Writes, for
# each rail, the worst drop and the drop at each partition to REPORT, and
# the voltages and wire currents beside it.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $::env(VIEWS)/flux_partition_typ.lib
read_db $::env(DATABASE)

set supply 1.2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [file dirname $::env(REPORT)]
file mkdir $out

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "flux_partition"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(POWER_MW) / 1000.0}]
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions] != 4} {
  error "grid trial: [llength $partitions] partitions found, 4 expected"
}

set report [open $::env(REPORT) w]
puts $report [format "grid trial: %s mW in each partition, %.2f V" $::env(POWER_MW) $supply]
foreach name {VDD VSS} {
  # Feed the rail at each of its pins
  set sources $out/$name.sources
  set f [open $sources w]
  set taps 0
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      puts $f [format "%.3f, %.3f, %.3f, %s" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {min([$box getDX], [$box getDY]) / double($dbu)}] \
        [expr {$name eq "VDD" ? $supply : 0.0}]]
      incr taps
    }
  }
  close $f
  if {$taps != 5} {
    error "grid trial: $name has $taps pin shapes, 5 expected"
  }
  analyze_power_grid -net $name -vsrc $sources -voltage_file $out/$name.voltage.csv \
    -enable_em -em_outfile $out/$name.current.csv

  # Read the drop at every pin, and keep the worst and the partitions'
  set f [open $out/$name.voltage.csv]
  gets $f
  set worst 0.0
  set worst_at ""
  set at_partition {}
  set pins 0
  while {[gets $f line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {abs(($name eq "VDD" ? $supply : 0.0) - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at $inst
    }
    if {$inst in $partitions} {
      dict set at_partition $inst $drop
    }
    incr pins
  }
  close $f
  if {$pins == 0 || [dict size $at_partition] != 4} {
    error "grid trial: $name voltages of $pins pins and [dict size $at_partition] partitions read"
  }
  puts $report [format "%s worst %.2f mV (%.3f %%) at %s" $name [expr {$worst * 1000}] \
    [expr {100.0 * $worst / $supply}] $worst_at]
  dict for {inst drop} $at_partition {
    puts $report [format "%s %s %.2f mV (%.3f %%)" $name $inst [expr {$drop * 1000}] [expr {100.0 * $drop / $supply}]]
  }
}
close $report
