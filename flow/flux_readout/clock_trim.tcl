# Trim the clock gates' delay on the extracted wires
#
# The clock balance aims each clock gate's registers at the register trees'
# arrival on placement estimates, and pads an early tap with delay cells
# ahead of the gate's feed cell. Once routed, the capture unit's gated tree,
# a chain of weak cells over long wires, came 0.26 ns later against the
# register trees than its estimate, the latest registers of the die. Here,
# on the extracted wires, each gate whose registers come late drops the pad
# cells nearest its feed cell as long as that brings it nearer the trees.

source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]

# Registers behind a clock net, through buffers and inverters only
proc trim_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend found [$inst getName]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master -> kind]} {
        lappend queue [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      }
    }
  }
  return $found
}

# Nets of a clock tree below a net, through buffers and inverters
proc trim_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clock_memory_* [$inst getName]]} continue
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$inst getMaster] getName] -> kind]} {
        lappend queue [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      }
    }
  }
  return $found
}

# Put one cell in front of an input pin, beside the pin's cell
proc trim_insert_before {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set owner [$iterm getInst]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$owner getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set held [list [$owner isDoNotTouch] [$net isDoNotTouch]]
  $owner setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $iterm connect $output
  $owner setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
  $inst setDoNotTouch 1
  $output setDoNotTouch 1
}

proc trim_mean {names} {
  set times {}
  foreach name $names {
    set time [clock_mid [get_pins "$name/CLK"] slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "clock trim: no arrival at [lindex $names 0] and the rest"
  }
  mean $times
}

# The register trees' mean arrival
set tree_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(west|east)_registers_(north|south)$} [$inst getName]]} {
    lappend tree_registers {*}[trim_registers [[$inst findITerm X] getNet]]
  }
}
if {![llength $tree_registers]} {
  error "clock trim: no register trees found"
}
set aim [trim_mean $tree_registers]
puts [format "clock trim: register trees at %.3f ns on the extracted wires" $aim]

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set registers [trim_registers [[$gate findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  set feed [$block findInst clock_gate_[string map {. _ \\ {}} [$gate getName]]]
  if {$feed eq "NULL"} {
    error "clock trim: no feed cell of [$gate getName]"
  }
  set miss [expr {[trim_mean $registers] - $aim}]
  set dropped 0
  set dropped_masters {}
  while {$miss > 0.0} {
    # The pad cell that drives the feed cell, if any
    set input [$feed findITerm A]
    set pad ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match [$feed getName]_delay_* [[$iterm getInst] getName]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} break
    set pad_delay [expr {[clock_mid [get_pins "[$pad getName]/X"] slow] - [clock_mid [get_pins "[$pad getName]/A"] slow]}]
    if {abs($miss - $pad_delay) >= $miss} break
    lappend dropped_masters [[$pad getMaster] getName]
    set before [[$pad findITerm A] getNet]
    set after [$input getNet]
    $pad setDoNotTouch 0
    $after setDoNotTouch 0
    $feed setDoNotTouch 0
    set held [$before isDoNotTouch]
    $before setDoNotTouch 0
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $after
    $input connect $before
    $before setDoNotTouch $held
    $feed setDoNotTouch 1
    set miss [expr {$miss - $pad_delay}]
    incr dropped
  }

  # Give the memories behind the gate the dropped delay back
  # A memory hangs on the gated tree ahead of its collar's registers, and
  # keeps its lead.
  if {$dropped} {
    foreach net [trim_nets [[$gate findITerm GCLK] getNet]] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clock_memory_* [$inst getName]]} continue
        foreach master $dropped_masters {
          trim_insert_before [$inst findITerm A] $master [$inst getName]_delay_trim_[incr ::trim_count]
        }
        puts "clock trim: memory feed [$inst getName] takes back [llength $dropped_masters] pad cells"
      }
    }
  }
  puts [format "clock trim: gate %s, %d registers, %d pad cells dropped, %+.3f ns against the trees after" \
    [$gate getName] [llength $registers] $dropped $miss]
}
