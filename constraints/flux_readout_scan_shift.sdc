# Top level, scan shift mode

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls at their shift values
# The clock mux feeds the APB domain from core_clk, the reset synchronizers
# are bypassed, and every flop takes its scan input. pclk is not used, so it
# has no clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Budget the tester's pins at a quarter of the shift period
# The tester drives the scan inputs, both resets and mbist_run, and strobes
# the scan outputs, each within 10 ns of the clock edge.
set scan_budget 10.0
source constraints/flux_readout_interface.sdc
set_input_delay {*}$core_outside -max 10.0 [get_ports {core_rst_n presetn mbist_run}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {core_rst_n presetn mbist_run}]
