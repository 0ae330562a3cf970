set clk_period 1000
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]

# scan_enable and test_mode stay free here so that placement and the tree also repair hold on the shift paths

# scan_enable only switches on the 10 ns shift clock, so its setup gets ten core cycles and its hold check
# stays on the launch edge. The sign-off shift mode times the same paths at 10 ns with no exception, so this
# relaxation lives in the flow alone
set_multicycle_path 10 -setup -from [get_ports scan_enable]
set_multicycle_path 9 -hold -from [get_ports scan_enable]

# test_mode is a static TAP register bit that the top bounds at 1.0 ns as a tck crossing. The partition takes
# half of that bound as an input delay so that check_setup sees the port constrained
set_input_delay {*}$core -max 500 [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]
