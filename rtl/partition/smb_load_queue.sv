module smb_load_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         discard,
  input  logic         accept_enable,

  input  logic         load_valid,
  input  logic [255:0] load_bytes,
  input  logic [5:0]   load_count,
  input  logic [31:0]  load_bitmap,
  input  logic [8:0]   load_index,
  input  logic         load_flush,
  output logic         load_ready,

  output logic         head_valid,
  output logic [255:0] head_bytes,
  output logic [5:0]   head_count,
  output logic [31:0]  head_bitmap,
  output logic [8:0]   head_index,
  output logic         head_flush,
  input  logic         head_pop,

  output logic         busy
);

  localparam int WIDTH = 256 + 6 + 32 + 9 + 1;

  // skid buffer control
  logic transfer;
  logic skid_valid;
  logic head_free;
  logic head_load;
  logic skid_load;
  logic skid_valid_next;

  assign transfer = load_valid && load_ready;
  assign head_free = !head_valid || head_pop;
  assign head_load = head_free && (skid_valid || transfer);
  assign skid_load = !head_free && transfer;
  assign skid_valid_next = !head_free && (skid_valid || transfer);

  // ready is a register, high while the skid entry stays empty
  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      head_valid <= !head_free || skid_valid || transfer;
      skid_valid <= skid_valid_next;
      load_ready <= accept_enable && !skid_valid_next;
    end
  end

  // skid entry
  logic             skid_clk;
  logic [WIDTH-1:0] port_block;
  logic [WIDTH-1:0] skid_block;

  assign port_block = {load_flush, load_index, load_bitmap, load_count, load_bytes};

  smb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_block <= port_block;
  end

  // head entry feeding the row assembler
  logic             head_clk;
  logic [WIDTH-1:0] head_block;

  smb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_block <= skid_valid ? skid_block : port_block;
  end

  assign {head_flush, head_index, head_bitmap, head_count, head_bytes} = head_block;

  assign busy = head_valid || skid_valid;

endmodule
