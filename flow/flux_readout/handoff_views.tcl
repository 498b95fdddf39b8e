# Abstract and netlist of the top

read_db $::env(DATABASE)

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $::env(OUT)/flux_readout.lef
write_verilog $::env(OUT)/flux_readout.v
