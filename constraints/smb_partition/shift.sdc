set clk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# shift mode holds only test_mode. scan_enable and mbist_select stay free, so shift and functional paths are
# both timed at the 100 MHz shift clock
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
