create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
