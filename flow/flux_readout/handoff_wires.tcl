# Extracted wires of a final database at every corner

read_db $::env(DATABASE)
set stem $::env(STEM)
puts "handoff wires: [file tail $::env(DATABASE)]"

source flow/flux_partition/kit_vias.tcl

# Extract once with the kit's rules
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $stem.extracted.spef
set channel [open $stem.extracted.spef]
set text [read $channel]
close $channel
file delete $stem.extracted.spef

# Write each corner's capacitance as sign-off reads it
# Sign-off reads the extracted capacitance at 1.12 times at the slow
# corner, as it is at the typical one and at 0.88 times at the fast one,
# and keeps the resistance. The factor goes into the capacitance unit.
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "handoff wires: the extracted wires have no capacitance unit of 1 PF"
  }
  set channel [open ${stem}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  puts "handoff wires: wrote ${stem}_$corner.spef, *C_UNIT $scale PF"
}
