# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set band 20.0

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan stitch: only $count scan flops"
}

# Order one half strip in bands, turning at each band
proc serpentine {flops band downward} {
  set ys [lmap flop $flops {lindex $flop 2}]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set bands {}
  foreach flop $flops {
    set y [lindex $flop 2]
    set index [expr {int($downward ? ($top - $y) / $band : ($y - $bottom) / $band)}]
    dict lappend bands $index $flop
  }
  set order {}
  set turn 0
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $index]]
    if {$turn} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set turn [expr {!$turn}]
  }
  return $order
}

# Split the die into strips of equal flop count, west to east
# Each chain runs south through the west half of its strip and back north
# through the east half, so both of its ends lie near the pin edge.
set flops [lsort -real -index 1 $flops]
set first 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 $middle-1] $band 1] \
    [serpentine [lrange $strip $middle end] $band 0]]

  # End no chain on a synchronizer's first stage
  # Its Q may be metastable in capture, and the top's chain would carry that on.
  set end [llength $order]
  while {[regexp {(^|\.)stage_1\$} [[lindex $order $end-1 0] getName]]} {
    set order [lreplace $order $end-2 $end-1 [lindex $order $end-1] [lindex $order $end-2]]
    incr end -1
  }
  lappend orders $order
  set first [expr {$last + 1}]
}

# Find the net of a port, making one if it has none
proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Remove a tie cell once its net has no load left
proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# Join each chain from its scan input to its scan output
# Each scan input gets a buffer of its own beside the first flop, so no port
# meets a flop's pin directly.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [port_net $block "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm X] connect $previous
  set first_box [[lindex $orders $chain 0 0] getBBox]
  $in_buffer setLocation [$first_box xMin] [$first_box yMin]
  $in_buffer setPlacementStatus PLACED
  set position 0
  foreach flop [lindex $orders $chain] {
    set inst [lindex $flop 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous
    }
    puts $listing "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # Drive the scan output from the last flop
  # The RTL ties the port low, and port buffering left a buffer on that tie.
  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    remove_idle_tie $tie_net
  } else {
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq $out_net} {
          $iterm disconnect
        }
      }
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set last_box [[lindex $orders $chain end 0] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
  }
  puts "scan stitch: chain $chain of [llength [lindex $orders $chain]] flops, from\
    [[lindex $orders $chain 0 0] getName] to [[lindex $orders $chain end 0] getName]"
}
close $listing


# Join the supply pins of the new cells
global_connect
