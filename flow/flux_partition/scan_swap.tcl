# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net at its port
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flops first, as the swap replaces instances
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq_([0-9]+)$} [[$inst getMaster] getName] -> drive]} {
    lappend flops $inst $drive
  }
}

# Replace each flop by its scan twin under the same name
# The twin has two pins more, so the instance is made anew with the old
# connections. SCE joins scan_en, and SCD holds the flop's own Q until the
# chains are stitched by location after global placement, so the function is
# unchanged and no tie cell is needed.
foreach {inst drive} $flops {
  set twin [$db findMaster sg13g2_sdfrbpq_$drive]
  if {$twin eq "NULL"} {
    error "scan swap: no twin for sg13g2_dfrbpq_$drive"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [[$scan findITerm Q] getNet]
}
puts "scan swap: [expr {[llength $flops] / 2}] flops"
