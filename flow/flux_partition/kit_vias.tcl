# Kit's via resistance for extraction

# Give the cut layers the kit's resistance
# The platform's wire settings give Via1 to Via4 a tenth of the kit's
# resistance, and the extraction takes the value from the database. Sign-off
# uses the kit's, so the cut layers are read from the kit's technology LEF
# before every extraction.
set kit_lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set kit_layer ""
set kit_type ""
set kit_cuts {}
foreach line [split [read $kit_lef] \n] {
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> kit_layer]} {
    set kit_type ""
    continue
  }
  if {[regexp {^\S} $line]} {
    set kit_layer ""
  }
  regexp {^\s+TYPE\s+(\S+)\s*;} $line -> kit_type
  if {$kit_layer ne "" && $kit_type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set kit_cuts $kit_layer $ohms
  }
}
close $kit_lef
if {[dict size $kit_cuts] < 7} {
  error "kit vias: the kit's LEF gives the resistance of [dict size $kit_cuts] cut layers, not of Cont, Via1 to Via4, TopVia1 and TopVia2"
}
dict for {name ohms} $kit_cuts {
  set cut [[ord::get_db_tech] findLayer $name]
  if {$cut eq "NULL"} {
    error "kit vias: the database has no layer $name"
  }
  $cut setResistance $ohms
}
puts "kit vias: [join [lmap {name ohms} $kit_cuts {format {%s %g} $name $ohms}] {, }] ohm a cut"
