# Top scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 16
set partition_chains 4
set band 20.0

# Collect the top's scan flops with their centres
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

# Find where each chain leaves its partition
# Chain k comes out of chain k mod 4 of partition k / 4.
set starts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set name u_partition_[expr {$chain / $partition_chains}]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan stitch: no instance $name"
  }
  set iterm [$inst findITerm "scan_out\[[expr {$chain % $partition_chains}]\]"]
  set box [$iterm getBBox]
  lappend starts [list $inst $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order a strip in bands of y, turning at each band
# A chain from a south partition climbs from the spine's south edge, one from
# a north partition descends from its north edge.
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

# Split the spine into strips of equal flop count, west to east
# The west half serves the chains of the west partitions (0 and 2), the east
# half those of the east ones, and south and north chains alternate along
# each half.
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[expr {$chain / $partition_chains}] % 2 == 0} {
    lappend west_chains $chain
  } else {
    lappend east_chains $chain
  }
}
proc interleave {chains half} {
  set south [lrange $chains 0 [expr {$half - 1}]]
  set north [lrange $chains $half end]
  set order {}
  foreach s $south n $north {
    lappend order $s $n
  }
  return $order
}
set strip_chains [concat [interleave $west_chains [expr {[llength $west_chains] / 2}]] \
  [interleave $east_chains [expr {[llength $east_chains] / 2}]]]

set flops [lsort -real -index 1 $flops]
set orders [lrepeat $chains {}]
set first 0
for {set strip 0} {$strip < $chains} {incr strip} {
  set last [expr {($strip + 1) * $count / $chains - 1}]
  set chain [lindex $strip_chains $strip]
  set downward [expr {[[lindex $starts $chain 0] getOrient] eq "MX"}]
  set order [serpentine [lrange $flops $first $last] $band $downward]

  # End no chain on a synchronizer's first stage
  # Its Q may be metastable in capture, and the tester would read that.
  set end [llength $order]
  while {$end > 1 && [regexp {(^|\.)stage_1(\$|$)} [[lindex $order $end-1 0] getName]]} {
    set order [lreplace $order $end-2 $end-1 [lindex $order $end-1] [lindex $order $end-2]]
    incr end -1
  }
  lset orders $chain $order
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

# Join each chain from its partition's scan output to the top's scan output
# The listing names a partition's chain as one entry, whose own order the
# partition's listing gives.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain position cell"
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $starts $chain] partition iterm
  set previous [$iterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_partition_$chain"]
    $iterm connect $previous
  }
  puts $listing "$chain 0 [$partition getName]/scan_chain\[[expr {$chain % $partition_chains}]\]"
  set position 1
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
  foreach out_iterm [$out_net getITerms] {
    if {[$out_iterm isOutputSignal]} {
      set driver [$out_iterm getInst]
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
      foreach out_iterm [$driver getITerms] {
        if {[$out_iterm getNet] eq $out_net} {
          $out_iterm disconnect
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
  puts "scan stitch: chain $chain from [$partition getName] chain [expr {$chain % $partition_chains}],\
    [llength [lindex $orders $chain]] top flops, ending on [[lindex $orders $chain end 0] getName]"
}
close $listing
