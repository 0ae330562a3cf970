module smb_partition (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [255:0] load_bytes,
  input  logic [5:0]   load_count,
  input  logic [31:0]  load_bitmap,
  input  logic [8:0]   load_index,
  input  logic         load_flush,
  output logic         load_pending,

  input  logic         read_valid,
  input  logic [8:0]   read_index,
  output logic         dense_valid,
  output logic [255:0] dense_data,

  input  logic         mbist_select,
  input  logic         mbist_valid,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_address,
  input  logic         mbist_data,
  input  logic         mbist_clear,
  output logic [5:0]   mbist_fail,

  input  logic         control_clear,
  output logic         status_ready,
  output logic         status_overflow,
  output logic [15:0]  status_dropped_count,
  output logic [15:0]  status_parity_count,
  output logic [14:0]  status_write_pointer,
  output logic         status_load_idle,
  output logic         status_read_idle,

  input  logic         scan_enable,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  assign scan_out = 4'd0;

  // command registers
  logic       clear_request;
  logic       mbist_clear_request;
  logic       mbist_select_west;
  logic       mbist_valid_west;
  logic       mbist_write_west;
  logic [7:0] mbist_address_west;
  logic       mbist_data_west;
  logic       collar_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
      mbist_clear_request <= 1'b0;
      mbist_select_west <= 1'b0;
      mbist_valid_west <= 1'b0;
      collar_active <= 1'b0;
    end else begin
      clear_request <= control_clear;
      mbist_clear_request <= mbist_clear;
      mbist_select_west <= mbist_select;
      mbist_valid_west <= mbist_valid;
      collar_active <= mbist_select_west;
    end
  end

  always_ff @(posedge clk) begin
    mbist_write_west <= mbist_write;
    mbist_address_west <= mbist_address;
    mbist_data_west <= mbist_data;
  end

  logic discard;
  logic macro_block;
  logic sweeping;
  logic load_enable;
  logic read_enable;

  // macro enables are held low in scan shift, so shifting never writes a macro
  assign macro_block = test_mode && scan_enable;
  assign discard = clear_request || mbist_clear_request;
  assign load_enable = status_ready && !mbist_select_west && !discard;
  assign read_enable = status_ready && !clear_request && !mbist_select;

  // load queue
  logic         head_valid;
  logic [255:0] head_bytes;
  logic [5:0]   head_count;
  logic [31:0]  head_bitmap;
  logic [8:0]   head_index;
  logic         head_flush;
  logic         head_pop;
  logic         queue_busy;

  smb_load_queue u_load_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .discard       (discard),
    .accept_enable (load_enable),
    .load_valid    (load_valid),
    .load_bytes    (load_bytes),
    .load_count    (load_count),
    .load_bitmap   (load_bitmap),
    .load_index    (load_index),
    .load_flush    (load_flush),
    .load_ready    (load_ready),
    .head_valid    (head_valid),
    .head_bytes    (head_bytes),
    .head_count    (head_count),
    .head_bitmap   (head_bitmap),
    .head_index    (head_index),
    .head_flush    (head_flush),
    .head_pop      (head_pop),
    .busy          (queue_busy)
  );

  // row assembler
  logic [1:0]   bank_read;
  logic [1:0]   bank_grant;
  logic [7:0]   bank_address;
  logic [255:0] bank_data;
  logic         descriptor_free;
  logic         descriptor_offer;
  logic         descriptor_push;
  logic [8:0]   descriptor_index;
  logic [46:0]  descriptor_word;
  logic         partial_row;
  logic         row_writes_waiting;

  smb_row_assembler u_row_assembler (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .discard          (discard),
    .clear_counters   (clear_request),
    .run_enable       (load_enable),
    .head_valid       (head_valid),
    .head_bytes       (head_bytes),
    .head_count       (head_count),
    .head_bitmap      (head_bitmap),
    .head_index       (head_index),
    .head_flush       (head_flush),
    .head_pop         (head_pop),
    .bank_read        (bank_read),
    .collar_active    (collar_active),
    .bank_grant       (bank_grant),
    .bank_address     (bank_address),
    .bank_data        (bank_data),
    .descriptor_free  (descriptor_free),
    .descriptor_offer (descriptor_offer),
    .descriptor_push  (descriptor_push),
    .descriptor_index (descriptor_index),
    .descriptor_word  (descriptor_word),
    .write_pointer    (status_write_pointer),
    .overflow         (status_overflow),
    .dropped_count    (status_dropped_count),
    .partial_row      (partial_row),
    .writes_waiting   (row_writes_waiting)
  );

  // descriptor column
  logic        request_valid;
  logic [8:0]  request_index;
  logic [63:0] read_word [2];
  logic [46:0] descriptor_read [2];
  logic        descriptor_writes_waiting;

  assign descriptor_read[0] = read_word[0][46:0];
  assign descriptor_read[1] = read_word[1][46:0];

  smb_descriptor_store u_descriptor_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .discard          (discard),
    .sweep_start      (clear_request),
    .macro_block      (macro_block),
    .sweeping         (sweeping),
    .ready            (status_ready),
    .request_valid    (request_valid),
    .request_index    (request_index),
    .read_word        (read_word),
    .offer            (descriptor_offer),
    .push             (descriptor_push),
    .push_index       (descriptor_index),
    .push_word        (descriptor_word),
    .free             (descriptor_free),
    .writes_waiting   (descriptor_writes_waiting),
    .mbist_select     (mbist_select_west),
    .mbist_valid      (mbist_valid_west),
    .mbist_write      (mbist_write_west),
    .mbist_address    (mbist_address_west),
    .mbist_data       (mbist_data_west),
    .mbist_fail_clear (mbist_clear_request),
    .mbist_fail       (mbist_fail[1:0])
  );

  // read request and descriptor decode
  logic [3:0]  data_enable;
  logic [7:0]  data_address [2];
  logic        block_valid;
  logic        block_good;
  logic [31:0] block_bitmap;
  logic [4:0]  window_offset;
  logic        window_first_bank;
  logic        decode_busy;

  smb_read_decode u_read_decode (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_counters    (clear_request),
    .read_valid        (read_valid),
    .read_index        (read_index),
    .accept_enable     (read_enable),
    .request_valid     (request_valid),
    .request_index     (request_index),
    .read_word         (descriptor_read),
    .data_enable       (data_enable),
    .data_address      (data_address),
    .bank_read         (bank_read),
    .block_valid       (block_valid),
    .block_good        (block_good),
    .block_bitmap      (block_bitmap),
    .window_offset     (window_offset),
    .window_first_bank (window_first_bank),
    .parity_count      (status_parity_count),
    .busy              (decode_busy)
  );

  // data macros and their channels, west to east
  logic [255:0] window [5];

  assign window[0] = 256'd0;

  for (genvar c = 0; c < 4; c++) begin : gen_channel
    localparam bit BANK = 1'(c / 2);
    localparam bit HALF = 1'(c % 2);

    smb_data_channel #(
      .BANK (BANK),
      .HALF (HALF)
    ) u_channel (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_enable       (scan_enable),
      .macro_block       (macro_block),
      .read_enable       (data_enable[c]),
      .read_address      (data_address[BANK]),
      .window_offset     (window_offset),
      .window_first_bank (window_first_bank),
      .write_grant       (bank_grant[BANK]),
      .write_address     (bank_address),
      .write_data        (bank_data[128 * HALF +: 128]),
      .window_in         (window[c]),
      .window_out        (window[c + 1]),
      .mbist_select      (mbist_select_west),
      .mbist_valid       (mbist_valid_west),
      .mbist_write       (mbist_write_west),
      .mbist_address     (mbist_address_west),
      .mbist_data        (mbist_data_west),
      .mbist_fail_clear  (mbist_clear_request),
      .mbist_fail        (mbist_fail[2 + c])
    );
  end

  // expansion and output register
  logic expander_busy;

  smb_expander u_expander (
    .clk          (clk),
    .rst_n        (rst_n),
    .block_valid  (block_valid),
    .block_good   (block_good),
    .block_bitmap (block_bitmap),
    .window       (window[4]),
    .dense_valid  (dense_valid),
    .dense_data   (dense_data),
    .busy         (expander_busy)
  );

  // load and read status
  logic load_transfer;

  assign load_transfer = load_valid && load_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b1;
      status_load_idle <= 1'b1;
      status_read_idle <= 1'b1;
    end else begin
      load_pending <= clear_request || sweeping || load_transfer || queue_busy || partial_row
                   || row_writes_waiting || descriptor_writes_waiting;
      status_load_idle <= !(load_transfer || queue_busy || row_writes_waiting || descriptor_writes_waiting);
      status_read_idle <= !((read_valid && read_enable) || decode_busy || expander_busy);
    end
  end

endmodule
