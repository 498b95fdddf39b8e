# Timing view of the partition at one corner, on sign-off's wires

source flow/flux_partition/corner.tcl
puts "handoff partition: $corner corner"
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Read the layout's constraints against the tree, without the port drivers
# As in the partition's own views, scan_en and test_mode stay free, so the
# view keeps the arcs of every mode.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_sdc constraints/flux_partition_flow.sdc
set_propagated_clock [all_clocks]

# Read the wires again, since a load set after them is timed wrongly until then
read_spef $::env(SPEF)

# Leave the source latency to the top
set_clock_latency -source 0 [all_clocks]
set lib $::env(OUT)/flux_partition_$corner.lib
write_timing_model -library_name flux_partition_$corner $lib
puts "handoff partition: wrote $lib"
