# Clock-domain crossings and asynchronous inputs

# Bound the APB-to-core crossing to one core cycle
# Requests pass a two-flop synchronizer, and address and data are held while
# the request is high, so the words need only arrive within a core cycle.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Drop its hold check, as the synchronizer takes the request at any time
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# Bound the core-to-APB crossing to one core cycle
# The acknowledge passes a two-flop synchronizer and the read data is held
# until the request falls.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# Drop its hold check, as the synchronizer takes the acknowledge at any time
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# Bound the asynchronous inputs
# Both resets assert at once and are released through two-flop synchronizers,
# and mbist_run enters a synchronizer of its own, so only their wires are
# bounded.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n presetn mbist_run}]
# Drop their hold checks, as no clock launches them
set_false_path -hold -from [get_ports {core_rst_n presetn mbist_run}]
