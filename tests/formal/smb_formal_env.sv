module smb_formal_env (
  input  logic         clk,
  input  logic         core_reset,

  input  logic         load_valid,
  input  logic [255:0] load_bytes,
  input  logic [5:0]   load_count,
  input  logic [31:0]  load_bitmap,
  input  logic [8:0]   load_index,
  input  logic         load_flush,
  output logic         load_ready,
  output logic         load_pending,

  input  logic         read_valid,
  input  logic [8:0]   read_index,
  output logic         dense_valid,
  output logic [255:0] dense_data,

  input  logic         control_clear,
  output logic         status_ready,
  output logic         status_overflow,
  output logic [15:0]  status_dropped_count,
  output logic [15:0]  status_parity_count,
  output logic [14:0]  status_write_pointer,
  output logic         status_load_idle,
  output logic         status_read_idle,
  output logic [31:0]  read_count,

  input  logic         mbist_start,
  input  logic         load_path_empty,
  input  logic [6:0]   other_load_idle,
  input  logic [6:0]   other_read_idle,
  input  logic [41:0]  other_fail,
  output logic         mbist_active,
  output logic         mbist_done,
  output logic         mbist_pass,
  output logic [47:0]  mbist_fail,

  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // top logic that drives the reset, read and MBIST inputs of partition 0. the other inputs of
  // the partition and of the sequencer are free.
  logic pair_reset;

  always_ff @(posedge clk) begin
    pair_reset <= core_reset;
  end

  // request steering
  logic partition_read_valid;

  smb_read_steer #(
    .NUM_PARTITIONS (1)
  ) u_read_steer (
    .clk                  (clk),
    .reset                (core_reset),
    .read_valid           (read_valid),
    .partition_reset      (pair_reset),
    .partition_ready      (status_ready),
    .partition_clear      (control_clear),
    .mbist_active         (mbist_active),
    .partition_read_valid (partition_read_valid),
    .read_count           (read_count)
  );

  // mbist
  logic       mbist_select;
  logic [3:0] command_valid;
  logic [3:0] command_write;
  logic [3:0][7:0] command_address;
  logic [3:0] command_data;
  logic [3:0] command_clear;
  logic [5:0] partition_fail;

  smb_mbist_sequencer #(
    .NUM_PARTITIONS (8)
  ) u_mbist_sequencer (
    .clk             (clk),
    .reset           (core_reset),
    .start           (mbist_start),
    .load_path_empty (load_path_empty),
    .load_idle       ({other_load_idle, status_load_idle}),
    .read_idle       ({other_read_idle, status_read_idle}),
    .partition_fail  ({other_fail, partition_fail}),
    .active          (mbist_active),
    .select          (mbist_select),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .command_clear   (command_clear),
    .done            (mbist_done),
    .pass            (mbist_pass),
    .fail            (mbist_fail)
  );

  // scan_enable is held low, because in silicon a shift cycle moves every core flip-flop along
  // its chain, which the RTL does not model
  smb_partition u_partition (
    .clk                  (clk),
    .rst_n                (!pair_reset),
    .load_valid           (load_valid),
    .load_ready           (load_ready),
    .load_bytes           (load_bytes),
    .load_count           (load_count),
    .load_bitmap          (load_bitmap),
    .load_index           (load_index),
    .load_flush           (load_flush),
    .load_pending         (load_pending),
    .read_valid           (partition_read_valid),
    .read_index           (read_index),
    .dense_valid          (dense_valid),
    .dense_data           (dense_data),
    .mbist_select         (mbist_select),
    .mbist_valid          (command_valid[0]),
    .mbist_write          (command_write[0]),
    .mbist_address        (command_address[0]),
    .mbist_data           (command_data[0]),
    .mbist_clear          (command_clear[0]),
    .mbist_fail           (partition_fail),
    .control_clear        (control_clear),
    .status_ready         (status_ready),
    .status_overflow      (status_overflow),
    .status_dropped_count (status_dropped_count),
    .status_parity_count  (status_parity_count),
    .status_write_pointer (status_write_pointer),
    .status_load_idle     (status_load_idle),
    .status_read_idle     (status_read_idle),
    .scan_enable          (1'b0),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

endmodule
