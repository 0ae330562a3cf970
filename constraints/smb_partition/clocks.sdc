create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the fakeram views are typical only, so their delays are derated by 10% each way
set fakeram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $fakeram_cells
set_timing_derate -late -cell_delay 1.10 $fakeram_cells
