# Partition, functional mode

create_clock -name core_clk -period 6.666 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan off
# Scan shift is off whenever the readout runs.
set_case_analysis 0 [get_ports scan_en]

# Hold test mode off
# The reset synchronizer is bypassed only in test mode, so in operation the
# reset tree starts from its last stage.
set_case_analysis 0 [get_ports test_mode]

# Give the idle chains the budget of a data pin
# Outside shift no flop selects its scan input, and each scan output is a flop
# like any other output.
set scan_budget 4.0
source constraints/flux_partition_interface.sdc
