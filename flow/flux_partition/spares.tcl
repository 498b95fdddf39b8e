# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set start [clock milliseconds]

# Read the rows and their orientation
set segments [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_ys [lsort -integer [dict keys $segments]]

# Lay out a cluster on three rows
# The outer rows are full and every row begins and ends with a spare, so the
# outline of the spares is the cluster's box, which the cover measures from.
set kit {
  sg13g2_sdfrbpq_1 sg13g2_a21oi_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4
  sg13g2_buf_4 sg13g2_and2_2 sg13g2_or2_2 sg13g2_xor2_1 sg13g2_mux2_2
  sg13g2_o21ai_1
}
set layout {
  {sg13g2_sdfrbpq_1 sg13g2_a21oi_2}
  {sg13g2_buf_4 sg13g2_tielo sg13g2_tiehi sg13g2_o21ai_1 sg13g2_or2_2}
  {sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_and2_2}
}
set width 0
foreach cells $layout {
  set width [expr {max($width, [tcl::mathop::+ {*}[lmap name $cells {[$db findMaster $name] getWidth}]])}]
}
set height [expr {[llength $layout] * $row_height}]
set size [list $width $height $dbu]

# Lay the points of the cover on the centres of a grid of small rectangles
# No point of a rectangle lies farther from a cluster than its centre does
# plus half its diagonal, so the centres are held that much inside 150 um.
# A rectangle is two sites wide and two thirds of a row tall, which gives
# 0.96 x 2.52 um and a margin of 1.35 um.
set limit 150.0
set step_x [expr {2.0 * $site / $dbu}]
set step_y [expr {2.0 * $row_height / 3.0 / $dbu}]
set columns [expr {int(round(($core_x1 - $core_x0) / double($dbu) / $step_x))}]
set lines [expr {int(round(($core_y1 - $core_y0) / double($dbu) / $step_y))}]
set step_x [expr {($core_x1 - $core_x0) / double($dbu) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / double($dbu) / $lines}]
set margin [expr {hypot($step_x, $step_y) / 2.0}]
set reach [expr {$limit - $margin}]
set grid [list [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] $step_x $step_y $columns $lines $reach]

# List the points of each line that a box reaches
proc spare_spans {grid box} {
  lassign $grid origin_x origin_y step_x step_y columns lines reach
  lassign $box x0 y0 x1 y1
  set spans {}
  set first [expr {max(0, int(ceil(($y0 - $reach - $origin_y) / $step_y - 0.5)))}]
  set last [expr {min($lines - 1, int(floor(($y1 + $reach - $origin_y) / $step_y - 0.5)))}]
  set left [expr {($x0 - $origin_x) / $step_x - 0.5}]
  set right [expr {($x1 - $origin_x) / $step_x - 0.5}]
  for {set line $first} {$line <= $last} {incr line} {
    set y [expr {$origin_y + ($line + 0.5) * $step_y}]
    set dy [expr {max(0.0, $y0 - $y, $y - $y1)}]
    set half [expr {sqrt(max(0.0, $reach * $reach - $dy * $dy)) / $step_x}]
    set low [expr {max(0, int(ceil($left - $half)))}]
    set high [expr {min($columns - 1, int(floor($right + $half)))}]
    if {$low <= $high} {
      lappend spans $line $low $high
    }
  }
  return $spans
}

# Count the open points that a box reaches, skipping closed lines
proc spare_gain {grid open counts box} {
  lassign $grid origin_x origin_y step_x step_y columns lines reach
  lassign $box x0 y0 x1 y1
  set gain 0
  set first [expr {max(0, int(ceil(($y0 - $reach - $origin_y) / $step_y - 0.5)))}]
  set last [expr {min($lines - 1, int(floor(($y1 + $reach - $origin_y) / $step_y - 0.5)))}]
  set left [expr {($x0 - $origin_x) / $step_x - 0.5}]
  set right [expr {($x1 - $origin_x) / $step_x - 0.5}]
  for {set line $first} {$line <= $last} {incr line} {
    if {![lindex $counts $line]} {
      continue
    }
    set y [expr {$origin_y + ($line + 0.5) * $step_y}]
    set dy [expr {max(0.0, $y0 - $y, $y - $y1)}]
    set half [expr {sqrt(max(0.0, $reach * $reach - $dy * $dy)) / $step_x}]
    set low [expr {max(0, int(ceil($left - $half)))}]
    set high [expr {min($columns - 1, int(floor($right + $half)))}]
    if {$low <= $high} {
      incr gain [string length [string map {0 {}} [string range [lindex $open $line] $low $high]]]
    }
  }
  return $gain
}

# Close the points that a box reaches
proc spare_close {grid openName countsName box} {
  upvar 1 $openName open $countsName counts
  foreach {line low high} [spare_spans $grid $box] {
    if {![lindex $counts $line]} {
      continue
    }
    set text [lindex $open $line]
    set hit [string length [string map {0 {}} [string range $text $low $high]]]
    if {$hit} {
      lset open $line [string replace $text $low $high [string repeat 0 [expr {$high - $low + 1}]]]
      lset counts $line [expr {[lindex $counts $line] - $hit}]
    }
  }
}

# Give the box of a cluster in microns
proc spare_box {size position} {
  lassign $size width height dbu
  lassign $position x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {($x + $width) / double($dbu)}] [expr {($y + $height) / double($dbu)}]
}

# Test a site against the chosen clusters
# Clusters keep 1 um apart side by side and two rows apart above and below,
# so the legalizer can lay logic between them.
proc spare_crowded {size chosen position} {
  lassign $size width height dbu
  lassign $position x y
  foreach other $chosen {
    lassign $other x0 y0
    if {abs($x - $x0) < $width + $dbu && abs($y - $y0) < $height + 4 * $dbu} {
      return 1
    }
  }
  return 0
}

# Collect the memories' signal pins and the blockages
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set pins [lsort -integer -index 0 $pins]
set pin_width [tcl::mathfunc::max 0 {*}[lmap pin $pins {expr {[lindex $pin 2] - [lindex $pin 0]}}]]
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} {
    lappend soft $outline
  } else {
    lappend hard $outline
  }
}

# Offer sites on a lattice and along every blockage's edges
# Along a lower or upper edge the sites take the rows that touch or cross it,
# which puts clusters inside the halos too. Along a side they stand flush
# against it from either hand.
set offered [dict create]
set lattice_x [expr {42 * $site}]
for {set index 0} {$index < [llength $row_ys]} {incr index 3} {
  set y [lindex $row_ys $index]
  for {set x $core_x0} {$x + $width <= $core_x1} {incr x $lattice_x} {
    dict set offered [list $x $y] {}
  }
  dict set offered [list [expr {$core_x1 - $width}] $y] {}
}
set edge_x [expr {5 * $site}]
foreach box [concat $hard $soft] {
  lassign $box x0 y0 x1 y1
  set from [expr {$core_x0 + (($x0 - $width - $core_x0) / $site) * $site}]
  foreach edge [list $y0 $y1] {
    foreach y $row_ys {
      if {$y + $height < $edge - $row_height || $y > $edge + $row_height} {
        continue
      }
      for {set x $from} {$x <= $x1} {incr x $edge_x} {
        dict set offered [list $x $y] {}
      }
    }
  }
  foreach edge [list $x0 $x1] {
    set left [expr {$core_x0 + int(floor(($edge - $width - $core_x0) / double($site))) * $site}]
    set right [expr {$core_x0 + int(ceil(($edge - $core_x0) / double($site))) * $site}]
    foreach y $row_ys {
      if {$y + $height >= $y0 && $y <= $y1} {
        dict set offered [list $left $y] {}
        dict set offered [list $right $y] {}
      }
    }
  }
}

# Keep the sites whose three rows are whole, and sort them by blockage
# A site in a halo is clear when no memory pin lies within five sites of it
# sideways and 20 um above or below, as in the pin-free stretches of a pin
# edge, and stands in front of pins otherwise.
set clearance [expr {5 * $site}]
set pin_depth [expr {20 * $dbu}]
set sites {}
set kinds {}
foreach position [dict keys $offered] {
  lassign $position x y
  set x1 [expr {$x + $width}]
  set y1 [expr {$y + $height}]
  if {$x < $core_x0 || $x1 > $core_x1 || $y < $core_y0 || $y1 > $core_y1} {
    continue
  }
  set whole 1
  for {set level 0} {$level < [llength $layout] && $whole} {incr level} {
    set key [expr {$y + $level * $row_height}]
    set whole 0
    if {[dict exists $segments $key]} {
      foreach segment [dict get $segments $key] {
        lassign $segment low high
        if {$low <= $x && $x1 <= $high} {
          set whole 1
          break
        }
      }
    }
  }
  if {!$whole} {
    continue
  }
  set kind free
  foreach box $soft {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      set kind soft
      break
    }
  }
  if {$kind eq "free"} {
    foreach box $hard {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
        set kind clear
        break
      }
    }
  }
  if {$kind eq "clear"} {
    set index [expr {[lsearch -sorted -bisect -integer -index 0 $pins [expr {$x - $clearance - $pin_width - 1}]] + 1}]
    for {} {$index < [llength $pins]} {incr index} {
      lassign [lindex $pins $index] px0 py0 px1 py1
      if {$px0 >= $x1 + $clearance} {
        break
      }
      if {$px1 > $x - $clearance && $py0 < $y1 + $pin_depth && $py1 > $y - $pin_depth} {
        set kind front
        break
      }
    }
  }
  lappend sites [list $x $y]
  lappend kinds $kind
}
puts "spares: [llength $sites] sites, [llength [lsearch -all $kinds clear]] in halos clear of the pins,\
  [llength [lsearch -all $kinds front]] in halos in front of pins, [llength [lsearch -all $kinds soft]] in soft blockages"

# Pick the sites of some kinds
proc spare_pick {sites kinds wanted} {
  set picked [dict create]
  set index 0
  foreach position $sites kind $kinds {
    if {$kind in $wanted} {
      dict set picked $index $position
    }
    incr index
  }
  return $picked
}

# Choose clusters until no site reaches an open point, the one that reaches
# most first
# Gains only fall as points close, so a site whose gain, counted again,
# still leads the queue is taken.
proc spare_cover {grid sites chosenName openName countsName size} {
  upvar 1 $chosenName chosen $openName open $countsName counts
  array set queue {}
  set top 0
  dict for {index position} $sites {
    set gain [spare_gain $grid $open $counts [spare_box $size $position]]
    if {$gain > 0} {
      lappend queue($gain) $index
      set top [expr {max($top, $gain)}]
    }
  }
  set taken 0
  while {$top > 0} {
    if {![info exists queue($top)] || ![llength $queue($top)]} {
      incr top -1
      continue
    }
    set index [lindex $queue($top) end]
    set queue($top) [lreplace $queue($top) end end]
    set position [dict get $sites $index]
    set gain [spare_gain $grid $open $counts [spare_box $size $position]]
    if {$gain < $top} {
      if {$gain > 0} {
        lappend queue($gain) $index
      }
      continue
    }
    if {[spare_crowded $size $chosen $position]} {
      continue
    }
    spare_close $grid open counts [spare_box $size $position]
    lappend chosen [list {*}$position $index]
    incr taken
  }
  return $taken
}

# Print the open points line by line
proc spare_show {grid open label} {
  lassign $grid origin_x origin_y step_x step_y
  set line 0
  foreach text $open {
    set runs [regexp -all -inline -indices {1+} $text]
    if {[llength $runs]} {
      puts [format "spares: %s at y = %.2f, x = %s" $label [expr {$origin_y + ($line + 0.5) * $step_y}] \
        [join [lmap run $runs {format %.2f-%.2f [expr {$origin_x + ([lindex $run 0] + 0.5) * $step_x}] \
          [expr {$origin_x + ([lindex $run 1] + 0.5) * $step_x}]}] ", "]]
    }
    incr line
  }
}

# Find the points that no site in the free rows or clear of the pins reaches
set open [lrepeat $lines [string repeat 1 $columns]]
set counts [lrepeat $lines $columns]
dict for {index position} [spare_pick $sites $kinds {free clear}] {
  spare_close $grid open counts [spare_box $size $position]
}
puts "spares: [tcl::mathop::+ {*}$counts] points out of reach of the free rows"
spare_show $grid $open "out of reach"

# Reach those from the soft blockages first, then from the halos in front of pins
set chosen {}
foreach kind {soft front} {
  set taken [spare_cover $grid [spare_pick $sites $kinds $kind] chosen open counts $size]
  puts "spares: $taken clusters on $kind sites, [tcl::mathop::+ {*}$counts] points open"
}

# Cover the rest from the free rows and the clear sites in halos
# A point that crowding leaves open falls back to the other kinds.
set open [lrepeat $lines [string repeat 1 $columns]]
set counts [lrepeat $lines $columns]
foreach cluster $chosen {
  spare_close $grid open counts [spare_box $size $cluster]
}
foreach kind {{free clear} soft front} {
  set taken [spare_cover $grid [spare_pick $sites $kinds $kind] chosen open counts $size]
  puts "spares: $taken clusters on [join $kind { and }] sites, [tcl::mathop::+ {*}$counts] points open"
}
set missed [tcl::mathop::+ {*}$counts]
if {$missed} {
  spare_show $grid $open "out of reach"
  error [format "spares: %d points of the core lie farther than %.2f um from every site" $missed $reach]
}

# Test whether the other clusters cover all that one cluster reaches
proc spare_redundant {grid size chosen index} {
  set box [spare_box $size [lindex $chosen $index]]
  set windows [dict create]
  foreach {line low high} [spare_spans $grid $box] {
    dict set windows $line [list $low [string repeat 1 [expr {$high - $low + 1}]]]
  }
  set near [expr {2.0 * [lindex $grid 6] + ([lindex $box 2] - [lindex $box 0]) + ([lindex $box 3] - [lindex $box 1])}]
  set other -1
  foreach neighbour $chosen {
    incr other
    set around [spare_box $size $neighbour]
    if {$other == $index || abs([lindex $around 0] - [lindex $box 0]) > $near || abs([lindex $around 1] - [lindex $box 1]) > $near} {
      continue
    }
    foreach {line low high} [spare_spans $grid $around] {
      if {![dict exists $windows $line]} {
        continue
      }
      lassign [dict get $windows $line] first text
      set from [expr {max($low, $first) - $first}]
      set to [expr {min($high, $first + [string length $text] - 1) - $first}]
      if {$from <= $to} {
        dict set windows $line [list $first [string replace $text $from $to [string repeat 0 [expr {$to - $from + 1}]]]]
      }
    }
  }
  dict for {line window} $windows {
    if {[string first 1 [lindex $window 1]] >= 0} {
      return 0
    }
  }
  return 1
}

# Drop the clusters that others cover, those in front of pins first
set dropped 0
foreach kind {front soft clear free} {
  for {set index [expr {[llength $chosen] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $kinds [lindex $chosen $index 2]] eq $kind && [spare_redundant $grid $size $chosen $index]} {
      set chosen [lreplace $chosen $index $index]
      incr dropped
    }
  }
}
set cover [llength $chosen]
puts "spares: $cover clusters cover the core, $dropped dropped as covered by others,\
  [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Add clusters where the logic lies farthest from one, up to 104 in all
# The count holds the spares at 2.2 % of the instances, however few the
# cover needs. The distances are kept on a 10 um grid and mended around each
# new cluster. Points under the memories, their halos and the soft blockages
# hold no logic and take no part.
set count 104
proc spare_near {farName grid box} {
  upvar 1 $farName far
  lassign $grid origin_x origin_y pitch columns lines window
  lassign $box x0 y0 x1 y1
  set first_column [expr {max(0, int(($x0 - $window - $origin_x) / $pitch))}]
  set last_column [expr {min($columns - 1, int(($x1 + $window - $origin_x) / $pitch))}]
  set first_line [expr {max(0, int(($y0 - $window - $origin_y) / $pitch))}]
  set last_line [expr {min($lines - 1, int(($y1 + $window - $origin_y) / $pitch))}]
  for {set line $first_line} {$line <= $last_line} {incr line} {
    set y [expr {$origin_y + ($line + 0.5) * $pitch}]
    set dy [expr {max(0.0, $y0 - $y, $y - $y1)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set x [expr {$origin_x + ($column + 0.5) * $pitch}]
      set distance [expr {hypot(max(0.0, $x0 - $x, $x - $x1), $dy)}]
      set index [expr {$line * $columns + $column}]
      if {$distance < [lindex $far $index]} {
        lset far $index $distance
      }
    }
  }
}
if {$cover < $count} {
  set pitch 10.0
  set coarse [list [lindex $grid 0] [lindex $grid 1] $pitch [expr {int(ceil($columns * $step_x / $pitch))}] \
    [expr {int(ceil($lines * $step_y / $pitch))}] [expr {$limit + $pitch}]]
  set far [lrepeat [expr {[lindex $coarse 3] * [lindex $coarse 4]}] inf]
  foreach cluster $chosen {
    spare_near far $coarse [spare_box $size $cluster]
  }
  foreach box [concat $hard $soft] {
    lassign [lmap value $box {expr {$value / double($dbu)}}] x0 y0 x1 y1
    set first_column [expr {max(0, int(ceil(($x0 - [lindex $coarse 0]) / $pitch - 0.5)))}]
    set last_column [expr {min([lindex $coarse 3] - 1, int(floor(($x1 - [lindex $coarse 0]) / $pitch - 0.5)))}]
    set first_line [expr {max(0, int(ceil(($y0 - [lindex $coarse 1]) / $pitch - 0.5)))}]
    set last_line [expr {min([lindex $coarse 4] - 1, int(floor(($y1 - [lindex $coarse 1]) / $pitch - 0.5)))}]
    for {set line $first_line} {$line <= $last_line} {incr line} {
      for {set column $first_column} {$column <= $last_column} {incr column} {
        lset far [expr {$line * [lindex $coarse 3] + $column}] -1.0
      }
    }
  }
  set free_sites [spare_pick $sites $kinds {free clear}]
  while {[llength $chosen] < $count} {
    set index [lindex [lsort -real -decreasing -indices $far] 0]
    set point_x [expr {[lindex $coarse 0] + ($index % [lindex $coarse 3] + 0.5) * $pitch}]
    set point_y [expr {[lindex $coarse 1] + ($index / [lindex $coarse 3] + 0.5) * $pitch}]
    set best {}
    set best_distance inf
    dict for {site_index position} $free_sites {
      lassign [spare_box $size $position] x0 y0 x1 y1
      set distance [expr {hypot(max(0.0, $x0 - $point_x, $point_x - $x1), max(0.0, $y0 - $point_y, $point_y - $y1))}]
      if {$distance < $best_distance && ![spare_crowded $size $chosen $position]} {
        set best [list {*}$position $site_index]
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      puts "spares: no free site left for another cluster"
      break
    }
    lappend chosen $best
    spare_near far $coarse [spare_box $size $best]
  }
}

# Cut an outline out of the hard blockages
# A fixed cell under a placement blockage fails the placement check, so a
# halo gives way to the cells of a cluster that stands in it.
proc spare_cut {block x0 y0 x1 y1} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    if {[$blockage isSoft] || $x0 >= $bx1 || $x1 <= $bx0 || $y0 >= $by1 || $y1 <= $by0} {
      continue
    }
    odb::dbBlockage_destroy $blockage
    set cx0 [expr {max($bx0, $x0)}]
    set cx1 [expr {min($bx1, $x1)}]
    foreach piece [list [list $bx0 $by0 $cx0 $by1] [list $cx1 $by0 $bx1 $by1] \
      [list $cx0 $by0 $cx1 [expr {max($by0, $y0)}]] [list $cx0 [expr {min($by1, $y1)}] $cx1 $by1]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        odb::dbBlockage_create $block $px0 $py0 $px1 $py1
      }
    }
  }
}

# Place and fix each cluster on its site
# Fixed spares stand where the cover put them, and legalizing moves the
# logic around them.
set clock [[$block findBTerm core_clk] getNet]
set spares 0
set number 0
set placed [dict create]
foreach cluster [lsort -integer -index 1 [lsort -integer -index 0 $chosen]] {
  lassign $cluster x y index
  set kind [lindex $kinds $index]
  set name "spare_$number"
  incr number
  dict incr placed $kind
  if {$kind ne "free"} {
    puts [format "spares: %s at (%.2f, %.2f) stands %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [dict get {clear "in a halo clear of the pins" soft "in a soft blockage" front "in a halo in front of pins"} $kind]]
  }

  # Tie every input of the cluster
  set low [odb::dbNet_create $block "${name}_low"]
  set high [odb::dbNet_create $block "${name}_high"]

  # Fill each row from the left, the last cell against the right edge
  set level 0
  foreach cells $layout {
    set cell_y [expr {$y + $level * $row_height}]
    set offset 0
    set run_x $x
    set run_end $x
    foreach master_name $cells {
      set master [$db findMaster $master_name]
      if {$master_name eq [lindex $cells end]} {
        set offset [expr {$width - [$master getWidth]}]
      }
      switch $master_name {
        sg13g2_tielo {set instance "${name}_tie_low"}
        sg13g2_tiehi {set instance "${name}_tie_high"}
        default {set instance "${name}_[lsearch -exact $kit $master_name]"}
      }
      set inst [odb::dbInst_create $block $master $instance]
      $inst setOrient [dict get $orients $cell_y]
      $inst setLocation [expr {$x + $offset}] $cell_y
      $inst setPlacementStatus FIRM

      # Cut each run of cells out of the halo
      if {$x + $offset != $run_end} {
        if {$kind in {clear front}} {
          spare_cut $block $run_x $cell_y $run_end [expr {$cell_y + $row_height}]
        }
        set run_x [expr {$x + $offset}]
      }
      set offset [expr {$offset + [$master getWidth]}]
      set run_end [expr {$x + $offset}]

      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {$master_name eq "sg13g2_tielo" && $pin eq "L_LO"} {
          $iterm connect $low
        } elseif {$master_name eq "sg13g2_tiehi" && $pin eq "L_HI"} {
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
      if {$master_name ne "sg13g2_sdfrbpq_1"} {
        set_dont_touch [get_cells $instance]
      }
      if {![string match *_tie_* $instance]} {
        incr spares
      }
    }
    if {$kind in {clear front}} {
      spare_cut $block $run_x $cell_y $run_end [expr {$cell_y + $row_height}]
    }
    incr level
  }
}

# Check the placed spares against every point of the core
set open [lrepeat $lines [string repeat 1 $columns]]
set counts [lrepeat $lines $columns]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    set box [$inst getBBox]
    spare_close $grid open counts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set missed [tcl::mathop::+ {*}$counts]
if {$missed} {
  spare_show $grid $open "out of reach of the placed spares"
  error "spares: $missed points of the core lie farther than $limit um from every spare"
}
puts [format "spares: %d cells in %d clusters (%s), every point of the core within %.0f um\
  (centres of %.2f x %.2f um within %.2f um), %.1f s" $spares $number \
  [join [lmap kind {free clear soft front} {format "%d %s" [expr {[dict exists $placed $kind] ? [dict get $placed $kind] : 0}] $kind}] ", "] \
  $limit $step_x $step_y $reach [expr {([clock milliseconds] - $start) / 1000.0}]]

# Join the supply pins of the new cells
global_connect
