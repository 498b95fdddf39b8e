# Top level, scan shift constraints of the layout behind the clock tree

source constraints/flux_readout_scan_shift.sdc

# Let every input arrive earlier by a margin
# Sign-off times one corner a session, and there the budgets count from
# another register near the mean arrival than in this session of four
# scenes. Shift has time to spare for setup, so only hold is narrowed.
set hold_margin 0.15
foreach ports {
  {sample_tdata[*] sample_tuser[*] sample_tvalid[*]} event_tready ramp_start
  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {scan_in[*]}
  {core_rst_n presetn mbist_run}
} {
  set_input_delay {*}$core_outside -min [expr {-$hold_margin}] [get_ports $ports]
}
foreach ports {
  {flux_tdata[*] flux_tuser[*] flux_tvalid[*]} {event_tdata[*] event_tvalid event_tlast}
  {apb_prdata[*] apb_pready apb_pslverr} {mbist_done mbist_fail} {scan_out[*]}
} {
  set_output_delay {*}$core_outside -min [expr {-$hold_margin}] [get_ports $ports]
}
