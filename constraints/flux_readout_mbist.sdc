# Top level, memory self-test mode

create_clock -name core_clk -period 6.666 [get_ports core_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks {core_clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk pclk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls at their mission values
# MBIST runs at speed on the mission clocks, with scan off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Give the idle chains the budget of a stream pin
# Outside shift no flop selects its scan input, and each scan output is a flop
# like any other output.
set scan_budget 3.3
source constraints/flux_readout_interface.sdc
source constraints/flux_readout_crossings.sdc
