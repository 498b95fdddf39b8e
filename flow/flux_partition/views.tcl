# Abstract and timing view at one corner

source flow/flux_partition/corner.tcl
read_db $::env(DATABASE)

# Read the functional constraints without the port drivers
# A driving cell on the clock port would enter every arc of the view.
set ::no_port_drivers 1
read_sdc constraints/flux_partition_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Leave the source latency to the top
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name flux_partition_$corner $::env(VIEWS)/flux_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/flux_partition.lef
}
