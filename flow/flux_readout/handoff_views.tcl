# Netlist of the top (its abstract comes from handoff_lef.tcl)

read_db $::env(DATABASE)
write_verilog $::env(OUT)/flux_readout.v
