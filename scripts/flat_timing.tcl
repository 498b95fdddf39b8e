# Flat timing across both levels

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(MODE)
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
puts "flat timing: $mode at the $corner corner"

# Read one corner's libraries
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Link the top with the partition's own netlist
# Without LEF the design is linked from Liberty alone and keeps its
# hierarchy, so each copy can take the partition's wires by its path.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design flux_readout
set copies [lsort [lmap cell [get_cells -filter "ref_name == flux_partition" *] {get_full_name $cell}]]
if {$copies ne {u_partition_0 u_partition_1 u_partition_2 u_partition_3}} {
  error "flat timing: the top holds the partitions [list $copies], not u_partition_0 to 3"
}

# Copy a SPEF file with its capacitance scaled for the corner
# Sign-off reads the slow corner at 1.12 times the extracted capacitance and
# the fast one at 0.88 times, so the factor goes into the capacitance unit.
proc scaled_copy {file copy scale} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "flat timing: $file has no capacitance unit of 1 PF"
  }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}
set scale [dict get {slow 1.12 fast 0.88} $corner]
set stem [file rootname $::env(REPORT)]
set top_spef [scaled_copy $::env(TOP_SPEF) $stem.top.spef $scale]
set partition_spef [scaled_copy $::env(PARTITION_SPEF) $stem.partition.spef $scale]

# Read the top's wires, then the partition's into each copy
read_spef $top_spef
foreach copy $copies {
  read_spef -path $copy $partition_spef
}
file delete $partition_spef

# Read the mode's constraints against the built trees
# The port budgets count from the mean clock arrival, which the constraints
# read with the wires in place. Loads that they set are timed wrongly until
# the top's wires are read again.
set ::clock_tree_built 1
read_sdc constraints/flux_readout_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $top_spef
file delete $top_spef

# Count the drivers that carry no wires
# The spare gates' outputs are on no net, and a buffer that repair left
# without loads drives a net of one pin, so only drivers of a net with a
# load count.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "flat timing: no count of annotated drivers in: $text"
}
set unannotated 0
set open_outputs 0
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  } else {
    incr open_outputs
  }
}
if {$unannotated + $open_outputs < $listed} {
  error "flat timing: $listed drivers without wires, [expr {$unannotated + $open_outputs}] of them listed"
}

# Judge a figure against its limit and keep the verdict
set verdicts {}
set missed 0
proc judge {passed text} {
  global verdicts missed
  lappend verdicts [format "%-5s %s" [expr {$passed ? "ok" : "FAIL"}] $text]
  if {!$passed} {
    incr missed
  }
}
proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

judge [expr {$unannotated == 0 && $partial == 0}] \
  "every driver of a net carries extracted wires ($unannotated without, $partial in part, $open_outputs on no net or driving nothing)"
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach {kind slack} [list setup $setup hold $hold] {
  if {$slack > 1e-3} {
    judge 0 "$kind slack: no constrained path"
  } else {
    judge [expr {$slack >= 0.0}] "$kind slack [ns $slack] ns, at least 0"
  }
}
set summary [format "%-10s %-4s setup worst %s ns, total %s ns; hold worst %s ns, total %s ns" $mode $corner \
  [ns $setup] [ns [sta::total_negative_slack_cmd max]] [ns $hold] [ns [sta::total_negative_slack_cmd min]]]

# Sum up the tree of core_clk over both levels
# Every flop and memory clock pin counts, at its late rising arrival.
# Registers that pclk clocks as well are the APB domain's, which the mux
# feeds from pclk in this mode, so they are left out.
set clock_lines {}
if {$mode eq "func" && $corner eq "slow"} {
  set arrivals {}
  set unread {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"pclk" in $clocks} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp -line {^\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      lappend unread [get_full_name $pin]
      continue
    }
    set name [get_full_name $pin]
    set level [expr {[string match u_partition_* $name] ? "partition" : "top"}]
    set kind [expr {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]] ? "memory" : "flop"}]
    lappend arrivals [list $late $early $level $kind $name]
  }
  judge [expr {[llength $unread] == 0}] \
    [string trim "core_clk arrival read at every register, [llength $unread] unread [lrange $unread 0 4]"]
  if {![llength $arrivals]} {
    error "flat timing: no register on core_clk"
  }

  # Report each group, then the spread over all
  lappend clock_lines [format "%-22s %6s %8s %8s %8s" "clock pins" count earliest mean latest]
  foreach {label level kind} {"partition flops" partition flop "partition memories" partition memory
      "top flops" top flop "top memories" top memory "all" * *} {
    set times {}
    foreach arrival $arrivals {
      if {[string match $level [lindex $arrival 2]] && [string match $kind [lindex $arrival 3]]} {
        lappend times [lindex $arrival 0]
      }
    }
    if {![llength $times]} {
      judge 0 "no $label on core_clk"
      continue
    }
    lappend clock_lines [format "%-22s %6d %8.3f %8.3f %8.3f" $label [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] first - - - first_pin
  lassign [lindex $sorted end] last - - - last_pin
  lappend clock_lines "earliest pin $first_pin at $first ns, latest $last_pin at $last ns"

  # Give the spread in other readings too
  # The mean of early and late arrival is the arrival without derates.
  set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 1}]]
  set means [lmap arrival $arrivals {expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}}]
  set flops [lmap arrival $arrivals {expr {[lindex $arrival 3] eq "flop" ? [lindex $arrival 0] : [continue]}}]
  lappend clock_lines [format "spread on mean arrivals %.3f ns, with the derates in full %.3f ns, flops alone %.3f ns" \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] [expr {$last - $earliest}] \
    [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
  judge [expr {$last <= 5.1}] [format "insertion delay %.3f ns, at most 5.1" $last]
  judge [expr {$last - $first <= 0.7}] [format "skew %.3f ns, at most 0.7" [expr {$last - $first}]]
}

# Write the summary and verdicts, and the worst paths beside them
set report [open $::env(REPORT) w]
foreach line [concat [list $summary] $verdicts $clock_lines] {
  puts $report $line
  puts $line
}
close $report
set report [open $stem.paths.txt w]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
}
puts $report $paths
close $report
if {$missed} {
  puts "flat timing: $missed misses in $mode at the $corner corner"
  exit 1
}
