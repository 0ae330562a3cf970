set clk_period 10000
set ring_clk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# shift mode holds only test_mode. scan_enable and the MBIST select stay free, so shift and functional paths
# are both timed at the 100 MHz shift clock
set_case_analysis 1 [get_pins u_test_mode_buf/Y]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
