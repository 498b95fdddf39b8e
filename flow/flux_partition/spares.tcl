# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set kit {
  sg13g2_sdfrbpq_1 sg13g2_a21oi_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4
  sg13g2_buf_4 sg13g2_and2_2 sg13g2_or2_2 sg13g2_xor2_1 sg13g2_mux2_2
  sg13g2_o21ai_1
}

# Size the clusters and their reach
# A cluster reaches the points of the core within 147.5 um of its outline,
# which leaves the rest of the 150 um for points between those of the grid.
# Under the middle of a memory on the core's edge the nearest row lies
# 147.4 um away, and the seam between the I-sum and middle memory rows lies
# 149 um from the rows on either side, so clusters hug the blockages.
set reach 147.5
set width 20.64
set height 11.34
set margin 0.0
set pitch 12.5
set site_pitch 50.0
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Collect the macros and blockages that a cluster must stay clear of
# The soft blockages keep the repeater channel and the pocket free. Each
# outline grows by the cluster's size on its lower and left sides, so a
# site is the lower left corner of a cluster.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}
set keepouts [lmap box $keepouts {
  list [expr {[$box xMin] / double($dbu) - $margin - $width}] [expr {[$box yMin] / double($dbu) - $margin - $height}] \
    [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]
}]

# Offer sites on a grid and along every keepout's edges, on whole sites and
# on the rows either side
# Macros on the core's edge leave points that only a cluster hugging their
# inner edge can reach.
set offered {}
for {set x $core_x0} {$x <= $core_x1 - $width} {set x [expr {$x + $site_pitch}]} {
  for {set y $core_y0} {$y <= $core_y1 - $height} {set y [expr {$y + $site_pitch}]} {
    lappend offered [list $x $y]
  }
}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  for {set x $x0} {$x <= $x1} {set x [expr {$x + $pitch}]} {
    lappend offered [list $x $y0] [list $x $y1]
  }
  for {set y $y0} {$y <= $y1} {set y [expr {$y + $pitch}]} {
    lappend offered [list $x0 $y] [list $x1 $y]
  }
}

# Lay out the points to cover, and list the points that each free site reaches
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch)) + 1}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch)) + 1}]
set point_pitch_x [expr {($core_x1 - $core_x0) / ($columns - 1)}]
set point_pitch_y [expr {($core_y1 - $core_y0) / ($rows - 1)}]
set span [expr {int(ceil(($reach + $width) / $pitch)) + 1}]
set sites {}
set reaches {}
set snapped {}
foreach site $offered {
  lassign $site x y
  set x [expr {$core_x0 + round(($x - $core_x0) / 0.48) * 0.48}]
  set row [expr {floor(($y - $core_y0) / 3.78 + 1e-6)}]
  lappend snapped [list $x [expr {$core_y0 + $row * 3.78}]] [list $x [expr {$core_y0 + ($row + 1) * 3.78}]]
}
foreach site [lsort -unique $snapped] {
  lassign $site x y
  if {$x < $core_x0 || $y < $core_y0 || $x > $core_x1 - $width || $y > $core_y1 - $height} {
    continue
  }
  set free 1
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 + 0.01 && $x < $x1 - 0.01 && $y > $y0 + 0.01 && $y < $y1 - 0.01} {
      set free 0
      break
    }
  }
  if {!$free} {
    continue
  }
  set column [expr {int(round(($x - $core_x0) / $point_pitch_x))}]
  set row [expr {int(round(($y - $core_y0) / $point_pitch_y))}]
  set points {}
  for {set i [expr {max(0, $column - $span)}]} {$i <= min($columns - 1, $column + $span)} {incr i} {
    set px [expr {$core_x0 + $i * $point_pitch_x}]
    set dx [expr {max(0.0, $x - $px, $px - $x - $width)}]
    for {set j [expr {max(0, $row - $span)}]} {$j <= min($rows - 1, $row + $span)} {incr j} {
      set py [expr {$core_y0 + $j * $point_pitch_y}]
      set dy [expr {max(0.0, $y - $py, $py - $y - $height)}]
      if {hypot($dx, $dy) <= $reach} {
        lappend points [expr {$i * $rows + $j}]
      }
    }
  }
  lappend sites $site
  lappend reaches $points
}

# Choose sites until every point is reached, the one reaching most first
# Gains only fall as points are covered, so a site whose gain, counted
# again, still leads is taken. A site next to a chosen one is dropped.
array set covered {}
set queue {}
for {set index 0} {$index < [llength $sites]} {incr index} {
  lappend queue [list [llength [lindex $reaches $index]] $index]
}
set chosen {}
while {[llength $queue]} {
  set queue [lsort -integer -decreasing -index 0 $queue]
  set queue [lassign $queue top]
  set index [lindex $top 1]
  set gain 0
  foreach point [lindex $reaches $index] {
    if {![info exists covered($point)]} {
      incr gain
    }
  }
  if {$gain == 0} {
    continue
  }
  if {[llength $queue] && $gain < [lindex $queue 0 0]} {
    lappend queue [list $gain $index]
    continue
  }
  lassign [lindex $sites $index] x y
  set crowded 0
  foreach other $chosen {
    lassign $other x0 y0
    if {abs($x - $x0) < $width + 1.0 && abs($y - $y0) < $height + 4.0} {
      set crowded 1
    }
  }
  if {$crowded} {
    continue
  }
  lappend chosen [lindex $sites $index]
  foreach point [lindex $reaches $index] {
    set covered($point) 1
  }
}
set missed [expr {$columns * $rows - [array size covered]}]

# Find the rows and their orientation
set row_pitch 3.78
set site_width 0.48
set orients {}
foreach row [$block getRows] {
  dict set orients [[$row getBBox] yMin] [$row getOrient]
}

# Test a cluster outline against the macros, blockages and other clusters
proc overlaps {x y width height boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 1
    }
  }
  return 0
}
set taken [lmap box $keepouts {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 + $margin + $width}] [expr {$y0 + $margin + $height}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]
}]

# Place and fix each cluster on whole sites and rows
# Fixed spares stand where the cover put them, and legalizing moves the
# logic around them.
set clock [[$block findBTerm core_clk] getNet]
set spares 0
set number 0
foreach site [lsort -real -index 1 [lsort -real -index 0 $chosen]] {
  lassign $site x y
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set low_row [expr {$core_y0 + floor(($y - $core_y0) / $row_pitch + 1e-6) * $row_pitch}]
  set placed 0
  foreach y [list $low_row [expr {$low_row + $row_pitch}] [expr {$low_row - $row_pitch}] \
    [expr {$low_row + 2 * $row_pitch}] [expr {$low_row - 2 * $row_pitch}]] {
    if {$y >= $core_y0 && $y + $height <= $core_y1 + 0.01 && ![overlaps $x $y $width $height $taken]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    puts "spares: no room for a cluster at ($x, $y)"
    continue
  }
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set cluster "spare_$number"
  incr number

  # Tie every input of the cluster
  set low [odb::dbNet_create $block "${cluster}_low"]
  set high [odb::dbNet_create $block "${cluster}_high"]
  set cells [list [list sg13g2_tielo "${cluster}_tie_low"] [list sg13g2_tiehi "${cluster}_tie_high"]]
  set index 0
  foreach name $kit {
    lappend cells [list $name "${cluster}_$index"]
    incr index
  }

  # Fill the cluster's rows from the left
  set offset 0.0
  set level 0
  foreach cell [concat [lrange $cells 2 3] [lrange $cells 0 1] [lrange $cells 4 end]] {
    lassign $cell name instance
    set master [$db findMaster $name]
    set cell_width [expr {[$master getWidth] / double($dbu)}]
    if {$offset + $cell_width > $width + 0.01} {
      set offset 0.0
      incr level
    }
    set cell_y [expr {$y + $level * $row_pitch}]
    set inst [odb::dbInst_create $block $master $instance]
    $inst setOrient [dict get $orients [expr {round($cell_y * $dbu)}]]
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($cell_y * $dbu)}]
    $inst setPlacementStatus FIRM
    set offset [expr {$offset + $cell_width}]

    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {$name eq "sg13g2_tielo" && $pin eq "L_LO"} {
        $iterm connect $low
      } elseif {$name eq "sg13g2_tiehi" && $pin eq "L_HI"} {
        $iterm connect $high
      } elseif {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$pin eq "RESET_B"} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }

    # Keep the gates and ties through repair, which would remove them as idle
    # A spare flop stays free, so that the clock tree can reach it.
    if {$name ne "sg13g2_sdfrbpq_1"} {
      set_dont_touch [get_cells $instance]
    }
    if {![string match *_tie_* $instance]} {
      incr spares
    }
  }
}
puts "spares: $spares cells in $number clusters, $missed of [expr {$columns * $rows}] points out of reach"

# Join the supply pins of the new cells
global_connect
