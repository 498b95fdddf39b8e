# Routing checks of a finished database

read_db $::env(DATABASE)
set report [open $::env(REPORT) w]

# Check the wires against the rules, and the antennas
drt::check_drc -output_file [file rootname $::env(REPORT)].drc.rpt
set markers 0
if {[file exists [file rootname $::env(REPORT)].drc.rpt]} {
  set stream [open [file rootname $::env(REPORT)].drc.rpt]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts $report "router rule markers $markers"
puts $report "antenna violations [check_antennas]"

# Check that every cell is placed and every net routed
if {[catch {check_placement} message]} {
  puts $report "placement faults: $message"
} else {
  puts $report "placement clean"
}
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts $report "signal nets with pins and no wire $open"
close $report
