# Top level, constraints of the layout flow

create_clock -name core_clk -period 6.666 [get_ports core_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks {core_clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk pclk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the clock mux on pclk
# With test_mode free both clocks would reach the APB domain. The scan shift
# mode times the other side of the mux at its own rate.
set_case_analysis 0 [get_ports test_mode]

# Give the idle chains the budget of a stream pin
# Outside shift no flop selects its scan input, and each scan output is a flop
# like any other output.
set scan_budget 3.3
source constraints/flux_readout_interface.sdc
source constraints/flux_readout_crossings.sdc

# Leave the scan enable free
# The layout then sees the shift paths at the mission clock, so they get hold
# repair and scan_en gets a buffer tree. The sign-off modes hold it by case
# analysis.
set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
