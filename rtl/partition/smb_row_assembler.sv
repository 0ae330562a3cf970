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
  output logic [1:0]   bank_load,
  output logic [7:0]   bank_address [2],
  output logic [255:0] bank_data [2],

  input  logic [1:0]   descriptor_free,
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
  logic [9:0] row_plus_two;

  assign offset = write_pointer[4:0];
  assign row = write_pointer[14:5];
  assign row_plus_one = row + 10'd1;
  assign row_plus_two = row + 10'd2;

  // only the last row can overflow a non-empty block, and a pointer at 16384
  // overflows on any byte, so no 15-bit adder is needed
  logic [5:0] fill_end;
  logic       dropped;
  logic       fill_full;
  logic       fill_partial;
  logic       drop_partial;
  logic       row_full;
  logic       partial_write;

  assign fill_end = {1'b0, offset} + head_count;
  assign dropped = (write_pointer[14] && head_count != 6'd0)
                || (write_pointer[13:5] == 9'h1ff && fill_end[5] && fill_end[4:0] != 5'd0);
  assign fill_full = fill_end[5];
  assign fill_partial = head_flush && fill_end[4:0] != 5'd0;
  assign drop_partial = head_flush && offset != 5'd0;
  assign row_full = fill_full && !dropped;
  assign partial_write = dropped ? drop_partial : fill_partial;

  // append the packed bytes at the offset
  logic [255:0] window;
  logic [511:0] shifted;
  logic [255:0] combined_low;
  logic [255:0] combined_high;

  assign shifted = {256'd0, head_bytes} << {offset, 3'b000};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      combined_low[8*i +: 8] = ((5'(i) < offset) ? window[8*i +: 8] : 8'd0)
                             | (dropped ? 8'd0 : shifted[8*i +: 8]);
    end
  end

  assign combined_high = shifted[511:256];

  // advance
  logic go;
  logic first_bank;
  logic first_write;
  logic second_write;
  logic [1:0] bank_free;

  assign first_bank = write_pointer[5];
  assign first_write = row_full || partial_write;
  assign second_write = partial_write && row_full;

  assign go = head_valid && run_enable && (&bank_free) && descriptor_free[head_index[8]];
  assign head_pop = go;

  // and-or select of precomputed rows, so that synthesis cannot merge the
  // increments into one adder behind the select
  logic       keep_row;
  logic       next_row;
  logic       skip_row;
  logic [4:0] next_offset;
  logic [9:0] row_next;

  assign keep_row = dropped ? !drop_partial : (!fill_full && !fill_partial);
  assign next_row = dropped ? drop_partial : (fill_full != fill_partial);
  assign skip_row = !dropped && fill_full && fill_partial;
  assign next_offset = partial_write ? 5'd0 : (dropped ? offset : fill_end[4:0]);
  assign row_next = ({10{keep_row}} & row) | ({10{next_row}} & row_plus_one) | ({10{skip_row}} & row_plus_two);

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      write_pointer <= 15'd0;
    end else if (go) begin
      write_pointer <= {row_next, next_offset};
    end
  end

  logic window_clk;

  smb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= row_full ? combined_high : combined_low;
  end

  // overflow status, one cycle after the drop
  logic drop_event;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= go && dropped;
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
  assign descriptor_offer = go;
  assign descriptor_push = go && !dropped;
  assign descriptor_index = head_index;
  assign descriptor_word = {^{write_pointer[13:0], head_bitmap}, write_pointer[13:0], head_bitmap};

  // bank write buffers, stage a here and stage b in the channels
  logic [1:0] stage_a_valid;
  logic [1:0] stage_b_valid;
  logic [1:0] stage_a_load;
  logic [7:0] second_address;

  assign second_address = row_plus_one[8:1];

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic stage_a_clk;
    logic first_here;

    assign first_here = first_bank == 1'(b);
    assign bank_grant[b] = stage_b_valid[b] && !bank_read[b] && !collar_active;
    assign bank_load[b] = stage_a_valid[b] && (!stage_b_valid[b] || bank_grant[b]);
    assign bank_free[b] = !stage_a_valid[b] || !stage_b_valid[b];
    assign stage_a_load[b] = go && (first_here ? first_write : second_write);

    smb_clock_gate u_stage_a_gate (
      .clk         (clk),
      .enable      (stage_a_load[b]),
      .test_enable (scan_enable),
      .gated_clk   (stage_a_clk)
    );

    logic [255:0] stage_a_data;
    logic [7:0]   stage_a_address;

    always_ff @(posedge stage_a_clk) begin
      stage_a_data <= first_here ? combined_low : combined_high;
      stage_a_address <= first_here ? write_pointer[13:6] : second_address;
    end

    assign bank_data[b] = stage_a_data;
    assign bank_address[b] = stage_a_address;

    always_ff @(posedge clk) begin
      if (!rst_n || discard) begin
        stage_a_valid[b] <= 1'b0;
        stage_b_valid[b] <= 1'b0;
      end else begin
        stage_a_valid[b] <= stage_a_load[b] || (stage_a_valid[b] && !bank_load[b]);
        stage_b_valid[b] <= bank_load[b] || (stage_b_valid[b] && !bank_grant[b]);
      end
    end
  end

  assign partial_row = offset != 5'd0;
  assign writes_waiting = |{stage_a_valid, stage_b_valid};

endmodule
