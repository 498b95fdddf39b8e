# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# List the top's own flops before any is replaced
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq_([0-9]+)$} [[$inst getMaster] getName] -> drive]} {
    lappend flops $inst $drive
  }
}

# Rebuild each flop as its scan twin, under its own name
# SCD takes the flop's own Q, so the function holds until the chains are
# stitched, and SCE joins scan_en.
foreach {inst drive} $flops {
  set twin [$db findMaster sg13g2_sdfrbpq_$drive]
  if {$twin eq "NULL"} {
    error "scan swap: sg13g2_dfrbpq_$drive has no scan twin"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [[$scan findITerm Q] getNet]
}
puts "scan swap: [expr {[llength $flops] / 2}] top flops"

# Stop if any other flop is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    error "scan swap: [$inst getName] ($master) has no scan twin in this flow"
  }
}
