# Partition, constraints of the layout flow

create_clock -name core_clk -period 6.666 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Give the idle chains the budget of a data pin
# Outside shift no flop selects its scan input, and each scan output is a flop
# like any other output.
set scan_budget 4.0
source constraints/flux_partition_interface.sdc

# Leave the scan enable free
# The layout then sees the shift paths at the mission clock, so they get hold
# repair and scan_en gets a buffer tree. The sign-off modes hold it by case
# analysis. It reaches every flop, so its tree gets most of the cycle.
# test_mode stays free too, so the reset tree is timed both from the
# synchronizer and from the pin that test mode passes through.
set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
