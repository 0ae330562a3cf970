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

  // ready only while at most three blocks are held (input register counted,
  // a pop in the same cycle ignored) leaves room in the eight entries and the
  // head register for the six blocks that can still arrive, one in the cycle
  // before x and five in x to x+4
  localparam int DEPTH = 8;
  localparam int READY_LIMIT = 3;
  localparam int WIDTH = 256 + 6 + 32 + 9 + 1;

  // port register, captured every cycle and valid on a transfer
  logic             input_valid;
  logic [WIDTH-1:0] input_block;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= load_valid && load_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_block <= {load_flush, load_index, load_bitmap, load_count, load_bytes};
  end

  // storage pointers and occupancy
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] stored;
  logic [3:0] stored_next;
  logic       head_load;
  logic       head_from_storage;
  logic       head_bypass;
  logic       push;

  assign head_load = (!head_valid || head_pop) && (stored != 4'd0 || input_valid);
  assign head_from_storage = head_load && stored != 4'd0;
  assign head_bypass = head_load && stored == 4'd0;
  assign push = input_valid && !head_bypass;

  always_comb begin
    stored_next = stored;
    if (push && !head_from_storage) begin
      stored_next = stored + 4'd1;
    end else if (head_from_storage && !push) begin
      stored_next = stored - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 4'd0;
      head_valid <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (head_from_storage) begin
        read_pointer <= read_pointer + 3'd1;
      end
      stored <= stored_next;
      head_valid <= head_load || (head_valid && !head_pop);
      load_ready <= accept_enable && (stored + 4'(head_valid) + 4'(input_valid) <= 4'(READY_LIMIT));
    end
  end

  // storage entries
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored_block;

    smb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(i)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_block <= input_block;
    end

    assign entry[i] = stored_block;
  end

  // head register feeding the assembler
  logic             head_clk;
  logic [WIDTH-1:0] head_block;

  smb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_block <= head_bypass ? input_block : entry[read_pointer];
  end

  assign {head_flush, head_index, head_bitmap, head_count, head_bytes} = head_block;

  assign busy = input_valid || head_valid || stored != 4'd0;

endmodule
