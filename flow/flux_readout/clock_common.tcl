# Clock arrival helpers

# Read the partition's own clock latency off its view at an input slew
# The view gives its earliest and latest register as the min_clock_tree_path
# and max_clock_tree_path arcs of core_clk, as tables over the pin's slew.
proc view_latency {file slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\(([a-z_0-9]+)\) \{\s*values\("([^"]+)"}]
    if {![regexp $pattern $text -> template values]} {
      error "clock: $file has no ${kind}_clock_tree_path"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend found [lindex $values 0]
      continue
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*?index_1\("([^"]+)"}]
    if {![regexp $pattern $text -> index]} {
      error "clock: $file has no template $template"
    }
    lappend found [interpolate [split $index ,] $values $slew]
  }
  return $found
}

proc interpolate {index values at} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $at > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# Read a pin's rising arrival at a scene, early and late, in ns
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((core_clk|pclk) \^\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $line -> clock early late]} {
      return [list $early $late]
    }
  }
  return ""
}

# Mean of early and late arrival, or empty
proc clock_mid {pin scene} {
  set times [clock_arrival $pin $scene]
  if {$times eq ""} {
    return ""
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Rising slew at a pin, in ns
proc clock_slew {pin scene} {
  with_output_to_variable text [list report_slews -scene $scene -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp {\^ ([0-9.]+):([0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  return 0.0
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival at the CLK pins of scan flops whose names match a pattern
proc registers_mid {pattern scene} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
    set time [clock_mid [get_pins "[$inst getName]/CLK"] $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  mean $times
}
