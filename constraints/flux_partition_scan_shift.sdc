# Partition, scan shift mode

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift on
# In shift every flop takes its scan input, and the top feeds the core clock
# pin at the shift rate.
set_case_analysis 1 [get_ports scan_en]

# Hold test mode on
# Shift runs in test mode, where the tester drives the reset past the
# synchronizer.
set_case_analysis 1 [get_ports test_mode]

# Budget the chains at half the shift period
# A chain leaves the partition for the top's next segment or its scan pins,
# which are strobed by the tester, so the top's wire gets half of the 40 ns.
set scan_budget 20.0
source constraints/flux_partition_interface.sdc
