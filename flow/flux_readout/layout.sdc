# Top level, constraints of the layout behind the clock tree

source constraints/flux_readout_flow.sdc

# Leave scan_en out of the APB domain
# Its input delay counts from core_clk, and behind the tree the crossing bound
# then leaves its buffer tree half a nanosecond to the pclk registers. pclk
# never runs with scan_en high, since shift feeds the APB domain from
# core_clk through the mux.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]

# Time scan_en for hold only
# It changes only with the clock stopped or at the shift rate, so its setup
# at the mission period asks repair for a tree that no mode needs, while
# hold repair on the shift paths still sees it.
set_false_path -setup -from [get_ports scan_en]

# Narrow every port window by a margin on both sides
# Sign-off times one corner a session, and there the budgets count from
# another register near the mean arrival than in this session of two
# corners: up to 0.25 ns later for setup, and for hold 0.1 ns earlier at
# inputs and 0.2 ns later at outputs. Hold repair keeps its own margin on
# top.
set setup_margin 0.15
set input_hold_margin 0.1
set output_hold_margin 0.25
proc narrow_inputs {outside ports max} {
  upvar setup_margin setup input_hold_margin hold
  set_input_delay {*}$outside -max [expr {$max + $setup}] [get_ports $ports]
  set_input_delay {*}$outside -min [expr {-$hold}] [get_ports $ports]
}
proc narrow_outputs {outside ports max} {
  upvar setup_margin setup output_hold_margin hold
  set_output_delay {*}$outside -max [expr {$max + $setup}] [get_ports $ports]
  set_output_delay {*}$outside -min [expr {-$hold}] [get_ports $ports]
}
narrow_inputs $core_outside {sample_tdata[*] sample_tuser[*] sample_tvalid[*]} 2.7
narrow_outputs $core_outside {flux_tdata[*] flux_tuser[*] flux_tvalid[*]} 3.3
narrow_inputs $core_outside event_tready 3.3
narrow_outputs $core_outside {event_tdata[*] event_tvalid event_tlast} 3.3
narrow_inputs $core_outside ramp_start 3.0
narrow_inputs $apb_outside {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} 11.0
narrow_outputs $apb_outside {apb_prdata[*] apb_pready apb_pslverr} 11.0
narrow_outputs $core_outside {mbist_done mbist_fail} 3.3
narrow_inputs $core_outside {scan_in[*]} $scan_budget
narrow_outputs $core_outside {scan_out[*]} $scan_budget
