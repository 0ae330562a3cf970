set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# load port
set load_inputs [get_ports {load_valid load_data* load_fp8 load_partition* load_index* load_flush}]
set_input_delay {*}$core -max 450 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 400 [get_ports {load_ready load_pending*}]
set_output_delay {*}$core -min 0 [get_ports {load_ready load_pending*}]

# read requests
set_input_delay {*}$core -max 450 [get_ports {read_valid* read_index*}]
set_input_delay {*}$core -min 0 [get_ports {read_valid* read_index*}]

# dense outputs
set_output_delay {*}$core -max 400 [get_ports {dense_valid* dense_data*}]
set_output_delay {*}$core -min 0 [get_ports {dense_valid* dense_data*}]

# scan
# the chain ports keep the 3 ns of the 10 ns shift period as 30% of the core period in every mode
set_input_delay {*}$core -max [expr {0.3 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.3 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_input_delay {*}$core -max 3000 [get_ports scan_enable]
set_input_delay {*}$core -min 0 [get_ports scan_enable]

# register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# tap
# the neighbouring device launches tms and tdi, and samples tdo, on the falling edge of tck
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -clock_fall -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -clock_fall -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -clock_fall -max 12000 [get_ports tdo]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports tdo]
