module smb_row_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         discard,
  input  logic         clear_counters,
  input  logic         run_enable,

  input  logic         head_valid,
  input  logic [255:0] head_bytes,
  input  logic [5:0]   head_count,
  input  logic [31:0]  head_bitmap,
  input  logic [8:0]   head_index,
  input  logic         head_flush,
  output logic         head_pop,

  input  logic [1:0]   bank_read,
  input  logic         collar_active,
  output logic [1:0]   bank_grant,
  output logic [7:0]   bank_address,
  output logic [255:0] bank_data,

  input  logic         descriptor_free,
  output logic         descriptor_offer,
  output logic         descriptor_push,
  output logic [8:0]   descriptor_index,
  output logic [46:0]  descriptor_word,

  output logic [14:0]  write_pointer,
  output logic         overflow,
  output logic [15:0]  dropped_count,
  output logic         partial_row,
  output logic         writes_waiting
);

  // write pointer fields
  logic [4:0] offset;
  logic [9:0] row;
  logic [9:0] row_plus_one;

  assign offset = write_pointer[4:0];
  assign row = write_pointer[14:5];
  assign row_plus_one = row + 10'd1;

  // only the last row can overflow a non-empty block, and a pointer at 16384
  // overflows on any byte, so no 15-bit adder is needed
  logic [5:0] fill_end;
  logic       block_dropped;
  logic       block_full;
  logic       block_partial;

  assign fill_end = {1'b0, offset} + head_count;
  assign block_dropped = (write_pointer[14] && head_count != 6'd0)
                      || (write_pointer[13:5] == 9'h1ff && fill_end[5] && fill_end[4:0] != 5'd0);
  assign block_full = fill_end[5];
  assign block_partial = head_flush && fill_end[4:0] != 5'd0;

  // a block that fills one row and flushes the next is split, and its flush
  // runs in a later step as a block of no bytes, so one row buffer suffices.
  // The pending flush overrides the block terms late, off the adder path.
  logic flush_pending;
  logic dropped;
  logic fill_full;
  logic drop_partial;
  logic row_full;
  logic partial_write;
  logic split;
  logic masked;

  assign dropped = !flush_pending && block_dropped;
  assign fill_full = !flush_pending && block_full;
  assign drop_partial = head_flush && offset != 5'd0;
  assign row_full = fill_full && !block_dropped;
  assign partial_write = flush_pending || (block_dropped ? drop_partial : (block_partial && !block_full));
  assign split = row_full && block_partial;
  assign masked = flush_pending || block_dropped;

  // append the packed bytes at the offset
  logic [247:0] window;
  logic [511:0] shifted;
  logic [255:0] combined_low;
  logic [247:0] combined_high;

  assign shifted = {256'd0, head_bytes} << {offset, 3'b000};

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      combined_low[8*i +: 8] = ((5'(i) < offset) ? window[8*i +: 8] : 8'd0)
                             | (masked ? 8'd0 : shifted[8*i +: 8]);
    end
    combined_low[255:248] = masked ? 8'd0 : shifted[255:248];
  end

  assign combined_high = shifted[503:256];

  // step: one block, or the flush left by a split block
  logic buffer_valid;
  logic buffer_free;
  logic row_grant;
  logic step;
  logic row_write;

  assign step = run_enable && buffer_free && (flush_pending || (head_valid && descriptor_free));
  assign head_pop = step && !flush_pending;
  assign row_write = row_full || partial_write;

  logic       keep_row;
  logic [4:0] next_offset;
  logic [9:0] row_next;

  assign keep_row = !partial_write && !row_full;
  assign next_offset = partial_write ? 5'd0 : (dropped ? offset : fill_end[4:0]);
  assign row_next = keep_row ? row : row_plus_one;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      write_pointer <= 15'd0;
      flush_pending <= 1'b0;
    end else if (step) begin
      write_pointer <= {row_next, next_offset};
      flush_pending <= split;
    end
  end

  logic window_clk;

  smb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= row_full ? combined_high : combined_low[247:0];
  end

  // overflow status, one cycle after the drop
  logic drop_event;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= head_pop && dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      overflow <= 1'b0;
    end else if (drop_event) begin
      overflow <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      dropped_count <= 16'd0;
    end else if (drop_event && dropped_count != 16'hffff) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // descriptor of an accepted block
  assign descriptor_offer = head_pop;
  assign descriptor_push = head_pop && !dropped;
  assign descriptor_index = head_index;
  assign descriptor_word = {^{write_pointer[13:0], head_bitmap}, write_pointer[13:0], head_bitmap};

  // row buffer, the one register ahead of the macro band
  logic       buffer_clk;
  logic [7:0] buffer_row;

  // one valid bit per bank keeps the bank select off the grant
  logic [1:0] buffer_waiting;
  logic [1:0] bank_write;

  assign bank_write[0] = buffer_waiting[0] && !bank_read[0];
  assign bank_write[1] = buffer_waiting[1] && !bank_read[1];
  assign buffer_valid = |buffer_waiting;
  assign row_grant = (|bank_write) && !collar_active;
  assign buffer_free = !buffer_valid || row_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      buffer_waiting <= 2'd0;
    end else if (step && row_write) begin
      buffer_waiting[0] <= !row[0];
      buffer_waiting[1] <= row[0];
    end else if (row_grant) begin
      buffer_waiting <= 2'd0;
    end
  end

  smb_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (step && row_write),
    .test_enable (scan_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    bank_data <= combined_low;
    buffer_row <= row[8:1];
  end

  assign bank_grant[0] = bank_write[0] && !collar_active;
  assign bank_grant[1] = bank_write[1] && !collar_active;
  assign bank_address = buffer_row;

  assign partial_row = offset != 5'd0;
  assign writes_waiting = buffer_valid || flush_pending;

endmodule
