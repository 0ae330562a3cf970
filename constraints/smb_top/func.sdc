set clk_period 1000
set ring_clk_period 5000
source [file join [file dirname [info script]] clocks.sdc]

# functional mode holds the test controls at their operating values. test_mode and the MBIST select are held
# at the kit buffers that carry them out of the TAP and the sequencer
set_case_analysis 0 [get_pins u_test_mode_buf/Y]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_pins u_mbist_select_buf/Y]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] ring_crossings.sdc]
