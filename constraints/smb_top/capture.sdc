set clk_period 1000
set ring_clk_period 5000
source [file join [file dirname [info script]] clocks.sdc]

# capture mode runs the functional paths at speed with test_mode set and the chains not shifting
set_case_analysis 1 [get_pins u_test_mode_buf/Y]
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] ring_crossings.sdc]
