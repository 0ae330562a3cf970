# the snapshot request, the command toggle and the ring reset state reach the core through synchronizers, and the
# command mask is held while the toggle settles, so the path is bounded and not held
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# the acknowledge toggle and core reset state reach the ring through synchronizers, and the status word is held
# until the request falls
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
