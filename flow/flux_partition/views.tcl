# Abstract and timing view at one corner

source flow/flux_partition/corner.tcl
read_db $::env(DATABASE)

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/flux_partition/kit_vias.tcl

# Extract the routed wires at the corner's capacitance
# Sign-off reads 1.12 times the extracted capacitance at the slow corner and
# 0.88 times at the fast one, so the view is written from the same wires.
set spef $::env(VIEWS)/flux_partition_$corner.spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $spef.extracted
set channel [open $spef.extracted]
set text [read $channel]
close $channel
file delete $spef.extracted
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
  error "views: the extracted wires have no capacitance unit of 1 PF"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
read_spef $spef

# Read the layout's constraints against the tree, without the port drivers
# A driving cell on the clock port would enter every arc of the view. The
# layout's own file leaves scan_en and test_mode free, so the view keeps
# the arcs of every mode and the top chooses by its own case analysis.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_sdc constraints/flux_partition_flow.sdc
set_propagated_clock [all_clocks]

# Read the wires again, since a load that the constraints set after them is
# timed wrongly until then
read_spef $spef

# Leave the source latency to the top
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name flux_partition_$corner $::env(VIEWS)/flux_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/flux_partition.lef
}
