set clk_period 1000
source [file join [file dirname [info script]] clocks.sdc]

# MBIST mode times the collar paths into the macros at speed
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 1 [get_ports mbist_select]

source [file join [file dirname [info script]] ports.sdc]
