# rst_n and ring_rst_n are asynchronous and pass reset synchronizers, so they get a delay bound instead of a clock.
# rst_n also clears the TAP's core access flag directly, and the same bound holds its recovery into tck
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# the MBIST start and TAP reset toggles reach the core through synchronizers, so the path is bounded and not held
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# the done flag reaches the TAP through a synchronizer, and the pass and fail bits change only as done rises
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
