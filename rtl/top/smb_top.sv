module smb_top #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          load_valid,
  output logic                          load_ready,
  input  logic [255:0]                  load_data,
  input  logic                          load_fp8,
  input  logic [2:0]                    load_partition,
  input  logic [8:0]                    load_index,
  input  logic                          load_flush,
  output logic [NUM_PARTITIONS-1:0]     load_pending,

  input  logic [NUM_PARTITIONS-1:0]     read_valid,
  input  logic [9*NUM_PARTITIONS-1:0]   read_index,
  output logic [NUM_PARTITIONS-1:0]     dense_valid,
  output logic [256*NUM_PARTITIONS-1:0] dense_data,

  input  logic                          scan_enable,
  input  logic [31:0]                   scan_in,
  output logic [31:0]                   scan_out,

  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          ring_in_valid,
  input  logic [47:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic [47:0]                   ring_out_data,

  input  logic                          tck,
  input  logic                          tms,
  input  logic                          tdi,
  output logic                          tdo
);

  localparam int NumPairs = (NUM_PARTITIONS + 1) / 2;

  logic test_mode_tap;
  logic test_mode;
  logic core_reset;
  logic ring_reset;
  logic [NumPairs-1:0] pair_reset;

  logic mbist_start_toggle;
  logic tap_logic_reset;
  logic mbist_start;
  logic mbist_active;
  logic mbist_select_sequencer;
  logic mbist_select;
  logic mbist_done;
  logic mbist_pass;
  logic [NUM_PARTITIONS-1:0][5:0] mbist_fail;
  logic [NumPairs-1:0] mbist_command_valid;
  logic [NumPairs-1:0] mbist_command_write;
  logic [NumPairs-1:0][7:0] mbist_command_address;
  logic [NumPairs-1:0] mbist_command_data;
  logic [NumPairs-1:0] mbist_command_clear;

  logic packer_valid;
  logic packer_ready;
  logic [2:0] packer_partition;
  logic [255:0] packer_bytes;
  logic [5:0] packer_count;
  logic [31:0] packer_bitmap;
  logic [8:0] packer_index;
  logic packer_flush;
  logic [NUM_PARTITIONS-1:0] packer_busy;
  logic packer_empty;
  logic bus_empty;
  logic [15:0] dropped_partition;

  logic [NUM_PARTITIONS-1:0] bus_valid;
  logic [NumPairs-1:0][255:0] bus_bytes;
  logic [NumPairs-1:0][5:0] bus_count;
  logic [NumPairs-1:0][31:0] bus_bitmap;
  logic [NumPairs-1:0][8:0] bus_index;
  logic [NumPairs-1:0] bus_flush;

  logic [NUM_PARTITIONS-1:0] partition_reset;
  logic [NUM_PARTITIONS-1:0] partition_read_valid;
  logic [NUM_PARTITIONS-1:0][31:0] read_count;

  logic [NUM_PARTITIONS-1:0] partition_load_ready;
  logic [NUM_PARTITIONS-1:0] partition_load_pending;
  logic [NUM_PARTITIONS-1:0] partition_ready;
  logic [NUM_PARTITIONS-1:0] partition_overflow;
  logic [NUM_PARTITIONS-1:0][15:0] partition_dropped_count;
  logic [NUM_PARTITIONS-1:0][15:0] partition_parity_count;
  logic [NUM_PARTITIONS-1:0][14:0] partition_write_pointer;
  logic [NUM_PARTITIONS-1:0] partition_load_idle;
  logic [NUM_PARTITIONS-1:0] partition_read_idle;
  logic [NUM_PARTITIONS-1:0][5:0] partition_fail;

  logic [NUM_PARTITIONS-1:0] clear_mask;
  logic clear_toggle;
  logic clear_acknowledge;
  logic [NUM_PARTITIONS-1:0] control_clear;

  logic [NUM_PARTITIONS-1:0] shadow_ready;
  logic [NUM_PARTITIONS-1:0] shadow_overflow;
  logic [NUM_PARTITIONS-1:0] shadow_load_pending;
  logic [NUM_PARTITIONS-1:0][15:0] shadow_parity_count;
  logic [NUM_PARTITIONS-1:0][15:0] shadow_dropped_count;
  logic [NUM_PARTITIONS-1:0][31:0] shadow_read_count;
  logic [NUM_PARTITIONS-1:0][14:0] shadow_write_pointer;
  logic [15:0] shadow_dropped_partition;
  logic shadow_mbist_active;
  logic shadow_mbist_done;
  logic shadow_mbist_fail;

  // mode buffers, held by case analysis on their outputs
  BUFx2_ASAP7_75t_R u_test_mode_buf (
    .A (test_mode_tap),
    .Y (test_mode)
  );

  BUFx2_ASAP7_75t_R u_mbist_select_buf (
    .A (mbist_select_sequencer),
    .Y (mbist_select)
  );

  // resets
  smb_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  smb_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  always_ff @(posedge clk) begin
    pair_reset <= {NumPairs{core_reset}};
  end

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      partition_reset[p] = pair_reset[p/2];
    end
  end

  // load path
  smb_packer #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_packer (
    .clk            (clk),
    .reset          (core_reset),
    .test_enable    (scan_enable),
    .block_load     (mbist_active),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data),
    .load_fp8       (load_fp8),
    .load_partition (load_partition),
    .load_index     (load_index),
    .load_flush     (load_flush),
    .out_valid      (packer_valid),
    .out_ready      (packer_ready),
    .out_partition  (packer_partition),
    .out_bytes      (packer_bytes),
    .out_count      (packer_count),
    .out_bitmap     (packer_bitmap),
    .out_index      (packer_index),
    .out_flush      (packer_flush),
    .busy           (packer_busy),
    .empty          (packer_empty),
    .dropped_count  (dropped_partition)
  );

  smb_load_bus #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_load_bus (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_enable            (scan_enable),
    .in_valid               (packer_valid),
    .in_ready               (packer_ready),
    .in_partition           (packer_partition),
    .in_bytes               (packer_bytes),
    .in_count               (packer_count),
    .in_bitmap              (packer_bitmap),
    .in_index               (packer_index),
    .in_flush               (packer_flush),
    .packer_busy            (packer_busy),
    .empty                  (bus_empty),
    .bus_valid              (bus_valid),
    .bus_bytes              (bus_bytes),
    .bus_count              (bus_count),
    .bus_bitmap             (bus_bitmap),
    .bus_index              (bus_index),
    .bus_flush              (bus_flush),
    .partition_load_ready   (partition_load_ready),
    .partition_load_pending (partition_load_pending),
    .partition_ready        (partition_ready),
    .load_pending           (load_pending)
  );

  // read requests
  smb_read_steer #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_read_steer (
    .clk                  (clk),
    .reset                (core_reset),
    .read_valid           (read_valid),
    .partition_reset      (partition_reset),
    .partition_ready      (partition_ready),
    .partition_clear      (control_clear),
    .mbist_active         (mbist_active),
    .partition_read_valid (partition_read_valid),
    .read_count           (read_count)
  );

  // mbist
  smb_toggle_receiver #(
    .WIDTH (1)
  ) u_mbist_start (
    .clk           (clk),
    .reset         (core_reset),
    .toggle        (mbist_start_toggle),
    .sender_reset  (tap_logic_reset),
    .command       (1'b1),
    .command_pulse (mbist_start),
    .acknowledge   ()
  );

  smb_mbist_sequencer #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_mbist_sequencer (
    .clk             (clk),
    .reset           (core_reset),
    .start           (mbist_start),
    .load_path_empty (packer_empty && bus_empty),
    .load_idle       (partition_load_idle),
    .read_idle       (partition_read_idle),
    .partition_fail  (partition_fail),
    .active          (mbist_active),
    .select          (mbist_select_sequencer),
    .command_valid   (mbist_command_valid),
    .command_write   (mbist_command_write),
    .command_address (mbist_command_address),
    .command_data    (mbist_command_data),
    .command_clear   (mbist_command_clear),
    .done            (mbist_done),
    .pass            (mbist_pass),
    .fail            (mbist_fail)
  );

  smb_tap #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_tap (
    .tck                (tck),
    .rst_n              (rst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .test_mode          (test_mode_tap),
    .mbist_start_toggle (mbist_start_toggle),
    .logic_reset        (tap_logic_reset),
    .mbist_done         (mbist_done),
    .mbist_pass         (mbist_pass),
    .mbist_fail         (mbist_fail)
  );

  // register ring and its crossings
  smb_toggle_receiver #(
    .WIDTH (NUM_PARTITIONS)
  ) u_clear_receiver (
    .clk           (clk),
    .reset         (core_reset),
    .toggle        (clear_toggle),
    .sender_reset  (ring_reset),
    .command       (clear_mask),
    .command_pulse (control_clear),
    .acknowledge   (clear_acknowledge)
  );

  smb_status_snapshot #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_status_snapshot (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_enable            (scan_enable),
    .core_ready             (partition_ready),
    .core_overflow          (partition_overflow),
    .core_load_pending      (load_pending),
    .core_parity_count      (partition_parity_count),
    .core_dropped_count     (partition_dropped_count),
    .core_read_count        (read_count),
    .core_write_pointer     (partition_write_pointer),
    .core_dropped_partition (dropped_partition),
    .core_mbist_active      (mbist_active),
    .core_mbist_done        (mbist_done),
    .core_mbist_fail        (mbist_done && !mbist_pass),
    .ring_clk               (ring_clk),
    .ring_reset             (ring_reset),
    .ready                  (shadow_ready),
    .overflow               (shadow_overflow),
    .load_pending           (shadow_load_pending),
    .parity_count           (shadow_parity_count),
    .dropped_count          (shadow_dropped_count),
    .read_count             (shadow_read_count),
    .write_pointer          (shadow_write_pointer),
    .dropped_partition      (shadow_dropped_partition),
    .mbist_active           (shadow_mbist_active),
    .mbist_done             (shadow_mbist_done),
    .mbist_fail             (shadow_mbist_fail)
  );

  smb_ring_node #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_reset        (core_reset),
    .clear_mask        (clear_mask),
    .clear_toggle      (clear_toggle),
    .clear_acknowledge (clear_acknowledge),
    .ready             (shadow_ready),
    .overflow          (shadow_overflow),
    .load_pending      (shadow_load_pending),
    .parity_count      (shadow_parity_count),
    .dropped_count     (shadow_dropped_count),
    .read_count        (shadow_read_count),
    .write_pointer     (shadow_write_pointer),
    .dropped_partition (shadow_dropped_partition),
    .mbist_active      (shadow_mbist_active),
    .mbist_done        (shadow_mbist_done),
    .mbist_fail        (shadow_mbist_fail)
  );

  // scan chains are stitched later
  assign scan_out = '0;

  // partitions
  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : gen_partition
    smb_partition u_partition (
      .clk                  (clk),
      .rst_n                (!pair_reset[p/2]),
      .load_valid           (bus_valid[p]),
      .load_ready           (partition_load_ready[p]),
      .load_bytes           (bus_bytes[p/2]),
      .load_count           (bus_count[p/2]),
      .load_bitmap          (bus_bitmap[p/2]),
      .load_index           (bus_index[p/2]),
      .load_flush           (bus_flush[p/2]),
      .load_pending         (partition_load_pending[p]),
      .read_valid           (partition_read_valid[p]),
      .read_index           (read_index[9*p +: 9]),
      .dense_valid          (dense_valid[p]),
      .dense_data           (dense_data[256*p +: 256]),
      .mbist_select         (mbist_select),
      .mbist_valid          (mbist_command_valid[p/2]),
      .mbist_write          (mbist_command_write[p/2]),
      .mbist_address        (mbist_command_address[p/2]),
      .mbist_data           (mbist_command_data[p/2]),
      .mbist_clear          (mbist_command_clear[p/2]),
      .mbist_fail           (partition_fail[p]),
      .control_clear        (control_clear[p]),
      .status_ready         (partition_ready[p]),
      .status_overflow      (partition_overflow[p]),
      .status_dropped_count (partition_dropped_count[p]),
      .status_parity_count  (partition_parity_count[p]),
      .status_write_pointer (partition_write_pointer[p]),
      .status_load_idle     (partition_load_idle[p]),
      .status_read_idle     (partition_read_idle[p]),
      .scan_enable          (scan_enable),
      .test_mode            (test_mode),
      .scan_in              (scan_in[4*p +: 4]),
      .scan_out             ()
    );
  end

endmodule
