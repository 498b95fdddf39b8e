# Partition, memory self-test mode

create_clock -name core_clk -period 6.666 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan off
# MBIST runs at speed with scan off.
set_case_analysis 0 [get_ports scan_en]

# Hold the self-test enable high
# A running MBIST keeps bist_enable high, so the collars shut every functional
# port of the macros and only the BIST paths are timed here. The functional
# mode times bist_enable itself as it rises and falls.
set_case_analysis 1 [get_ports bist_enable]

# Hold test mode off
# MBIST runs with the reset synchronizer in use.
set_case_analysis 0 [get_ports test_mode]

# Give the idle chains the budget of a data pin
# Outside shift no flop selects its scan input, and each scan output is a flop
# like any other output.
set scan_budget 4.0
source constraints/flux_partition_interface.sdc
