set clk_period 1000
set ring_clk_period 5000
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# scan_enable and test_mode stay free here so that placement and the tree also repair hold on the shift paths.
# clk and ring_clk are timed together, as in shift mode, so the crossings between them get hold repair too

# scan_enable only switches on the 10 ns shift clock, so its setup gets ten core cycles (two ring cycles)
# and its hold check stays on the launch edge, counted in ring cycles for ring_clk flops (hence -end). The
# sign-off shift mode times the same paths at 10 ns with no exception, so this relaxation lives in the
# flow alone
set_multicycle_path 10 -setup -from [get_ports scan_enable] -to [get_clocks clk]
set_multicycle_path 9 -hold -from [get_ports scan_enable] -to [get_clocks clk]
set_multicycle_path 2 -setup -from [get_ports scan_enable] -to [get_clocks ring_clk]
set_multicycle_path 1 -hold -end -from [get_ports scan_enable] -to [get_clocks ring_clk]

# check_setup lists inputs without an input delay, even those under a set_max_delay. The asynchronous resets
# get a zero input delay here so that the flow's check passes, and their 1.0 ns bound still applies
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
