set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# read requests
# they run from the top's west pins through about 100 ps of strip wiring with no register on the way, so they
# arrive 450 + 100 ps after the clock
set read_inputs [get_ports {read_valid read_index*}]
set_input_delay {*}$core -max 550 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs

# load bus, mbist command, reset and clear
# each leaves a strip register that serves a pair of partitions. Clock to output and up to 130 um of wire to the
# far partition of the pair take about 200 ps, and 300 ps leaves room for skew between the two trees
set strip_inputs [get_ports {rst_n load_valid load_bytes* load_count* load_bitmap* load_index* load_flush
    mbist_valid mbist_write mbist_address* mbist_data mbist_clear control_clear}]
set_input_delay {*}$core -max 300 $strip_inputs
set_input_delay {*}$core -min 0 $strip_inputs

# mbist select
# one sequencer register in the middle of the strip drives every partition through u_mbist_select_buf, so the
# farthest partition is about 350 um away
set_input_delay {*}$core -max 500 [get_ports mbist_select]
set_input_delay {*}$core -min 0 [get_ports mbist_select]

# west outputs
# these leave registers in the west zone or the channels. 500 ps leaves the top half a cycle to reach its
# strip registers
set west_outputs [get_ports {load_ready load_pending mbist_fail* status_*}]
set_output_delay {*}$core -max 500 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# dense outputs
# the top's 400 ps at its east pins plus about 50 ps in the east strip's port buffers
set_output_delay {*}$core -max 450 [get_ports {dense_valid dense_data*}]
set_output_delay {*}$core -min 0 [get_ports {dense_valid dense_data*}]

# scan
# scan_in can come from a top lockup latch that opens on the falling clock edge, and scan_out can go straight
# to a top scan_out pin with its 30% budget, so they get 60% and 40% of the period
set_input_delay {*}$core -max [expr {0.6 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# scan_enable switches on the 10 ns shift clock. The top's 3 ns budget plus about 0.5 ns for the strip's
# buffer tree to eight partitions gives 3.5 ns in every mode that leaves it free
set_input_delay {*}$core -max 3500 [get_ports scan_enable]
set_input_delay {*}$core -min 0 [get_ports scan_enable]
