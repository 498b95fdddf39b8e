# Netlist and wires of a final database

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

# Extract the routed wires with the kit's rules
if {[info exists ::env(SPEF)]} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  source flow/flux_partition/kit_vias.tcl
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(SPEF)
}
