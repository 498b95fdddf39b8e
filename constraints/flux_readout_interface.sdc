# Top-level interface

# Model the board's drivers and loads
# Timing views are written without the driving cells, which would otherwise
# add the clock port's driver to every arc of the view.
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Time the APB pins on the clock that the mux passes
# In scan shift the APB domain runs from core_clk.
if {[llength [get_clocks -quiet pclk]]} {
  set apb_outside [at_mean_arrival pclk]
} else {
  set apb_outside $core_outside
}

# Sample streams, west edge
set_input_delay {*}$core_outside -max 2.7 [get_ports {sample_tdata[*] sample_tuser[*] sample_tvalid[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {sample_tdata[*] sample_tuser[*] sample_tvalid[*]}]

# Flux words, west edge
set_output_delay {*}$core_outside -max 3.3 [get_ports {flux_tdata[*] flux_tuser[*] flux_tvalid[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {flux_tdata[*] flux_tuser[*] flux_tvalid[*]}]

# Event stream, east edge
set_input_delay {*}$core_outside -max 3.3 [get_ports event_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports event_tready]
set_output_delay {*}$core_outside -max 3.3 [get_ports {event_tdata[*] event_tvalid event_tlast}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {event_tdata[*] event_tvalid event_tlast}]

# Ramp period strobe
set_input_delay {*}$core_outside -max 3.0 [get_ports ramp_start]
set_input_delay {*}$core_outside -min 0.0 [get_ports ramp_start]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 11.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 11.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# MBIST results
# Both are registered in the core domain and read as static levels, so they
# get the budget of the streams.
set_output_delay {*}$core_outside -max 3.3 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# Scan chains
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
