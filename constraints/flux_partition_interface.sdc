# Partition interface

# Model the top's drivers and loads
# Timing views are written without the driving cells, which would otherwise
# add the clock port's driver to every arc of the view.
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Sample stream
# Every input and output is registered at the pins, so the top's wire gets
# most of the cycle.
set sample_ports [get_ports {sample_tdata[*] sample_tuser sample_tvalid sample_tag[*]}]
set_input_delay {*}$outside -max 4.0 $sample_ports
set_input_delay {*}$outside -min 0.0 $sample_ports

# Flux words
set flux_ports [get_ports {flux_tdata[*] flux_tuser[*] flux_tvalid}]
set_output_delay {*}$outside -max 4.0 $flux_ports
set_output_delay {*}$outside -min 0.0 $flux_ports

# Event queue
set_input_delay {*}$outside -max 4.0 [get_ports event_tready]
set_input_delay {*}$outside -min 0.0 [get_ports event_tready]
set event_ports [get_ports {event_tdata[*] event_tvalid}]
set_output_delay {*}$outside -max 4.0 $event_ports
set_output_delay {*}$outside -min 0.0 $event_ports

# Register and memory access
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 4.0 $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_error cfg_clear_busy}]
set_output_delay {*}$outside -max 4.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# MBIST broadcast and fail flags
set bist_inputs [get_ports {bist_enable bist_men bist_wen bist_port bist_addr[*] bist_data bist_clear}]
set_input_delay {*}$outside -max 4.0 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 4.0 [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# Core reset
# The reset arrives synchronized from the top and fans out to every register
# of the partition, so its tree gets more of the cycle than a data input. Its
# pin is placed beside the clock's, where the top's wire from its synchronizer
# is short.
set_input_delay {*}$outside -max 2.5 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# Scan chains
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
