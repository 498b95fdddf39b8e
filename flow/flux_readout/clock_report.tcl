# Clock tree figures of the top

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
foreach {corner cell_corner sram_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
  read_liberty -corner $corner $::env(VIEWS)/flux_partition_$corner.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/flux_readout_func.sdc
set_propagated_clock [all_clocks]
source flow/flux_readout/layer_rc.tcl
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    source [file join [file dirname [info script]] extraction.tcl]
    read_extraction [file rootname $::env(REPORT)] {slow 1.12 fast 0.88}
  }
}

source [file join [file dirname [info script]] clock_common.tcl]

proc stats {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# Tell whether a net lies behind a clock gate
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Tell whether a net lies behind the clock mux
proc behind_mux {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "corner   group                        count    min     mean    max   (ns, rising clock arrival)"
foreach corner {slow fast} {
  # Partition clock pins, and the partitions' registers behind them
  set pins {}
  set inner {}
  foreach index {0 1 2 3} {
    set pin [get_pins u_partition_$index/core_clk]
    lassign [clock_arrival $pin $corner] early late
    lassign [view_latency $::env(VIEWS)/flux_partition_$corner.lib [clock_slew $pin $corner]] tree_min tree_max
    lappend pins $early $late
    lappend inner [expr {$early + $tree_min}] [expr {$late + $tree_max}]
  }

  # Top registers by clock, those behind a clock gate apart
  set core {}
  set gated {}
  set apb {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set pin [get_pins "[$inst getName]/CLK"]
    set times [clock_arrival $pin $corner]
    if {$times eq ""} continue
    if {[get_name [lindex [get_property $pin clocks] 0]] eq "pclk"} {
      lappend apb {*}$times
    } elseif {[behind_gate [[$inst findITerm CLK] getNet]]} {
      lappend gated {*}$times
    } else {
      lappend core {*}$times
    }
  }
  # APB registers on core_clk through the mux, as in scan shift
  set_case_analysis 1 [get_ports test_mode]
  set shift {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set pin [get_pins "[$inst getName]/CLK"]
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "core_clk"} continue
    if {[behind_mux [[$inst findITerm CLK] getNet]]} {
      lappend shift {*}[clock_arrival $pin $corner]
    }
  }
  set_case_analysis 0 [get_ports test_mode]

  foreach {label values} [list "partition clock pins" $pins "partition registers (view)" $inner \
      "top core_clk registers" $core "top registers behind gates" $gated "top pclk registers" $apb \
      "APB registers in test mode" $shift] {
    if {![llength $values]} continue
    lassign [stats $values] low mean high
    puts $report [format "%-8s %-28s %5d %7.3f %7.3f %7.3f" $corner $label [expr {[llength $values] / 2}] $low $mean $high]
  }
  puts $report [format "%-8s partition tree from its view: %.3f to %.3f ns" $corner $tree_min $tree_max]

  # Memories against the registers round them
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    set name [$inst getName]
    set at [clock_mid [get_pins $name/A_CLK] $corner]
    set prefix [string range $name 0 [string last . $name]]
    set collar [registers_mid "${prefix}*" $corner]
    puts $report [format "%-8s %-28s at %.3f ns, %.3f ns ahead of its collar's registers" $corner \
      [string trimright $prefix .] $at [expr {$collar - $at}]]
  }

  # Insertion and skew over both levels
  # The first skew takes the earliest early and the latest late arrival, so
  # it holds the derates in full. The second takes each top register's mean
  # of early and late, and for the partitions the middle of their pins' mean
  # arrivals plus the view's own span.
  set all [concat $inner $core $gated]
  lassign [stats $all] low mean high
  set mids {}
  foreach {early late} [concat $core $gated] {
    lappend mids [expr {($early + $late) / 2.0}]
  }
  foreach {early late} $pins {
    lappend pin_mids [expr {($early + $late) / 2.0}]
  }
  lappend mids [expr {[mean $pin_mids] + $tree_min}] [expr {[mean $pin_mids] + $tree_max}]
  unset pin_mids
  lassign [stats $mids] mid_low - mid_high
  puts $report [format "%-8s insertion to any register at most %.3f ns, skew over both levels %.3f ns, %.3f ns on mean arrivals" \
    $corner $high [expr {$high - $low}] [expr {$mid_high - $mid_low}]]
}

# Fanout of the clock nets
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
}
puts $report "widest clock net fanout $widest"
close $report
