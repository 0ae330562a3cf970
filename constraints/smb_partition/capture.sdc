set clk_period 1000
source [file join [file dirname [info script]] clocks.sdc]

# capture mode runs the functional paths at speed with test_mode set and the chains not shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] ports.sdc]
