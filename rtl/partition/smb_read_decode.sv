module smb_read_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_counters,

  input  logic        read_valid,
  input  logic [8:0]  read_index,
  input  logic        accept_enable,

  output logic        request_valid,
  output logic [8:0]  request_index,
  input  logic [46:0] read_word [2],

  output logic [3:0]  data_enable,
  output logic [7:0]  data_address [2],
  output logic [1:0]  bank_read,
  output logic        block_valid,
  output logic        block_good,
  output logic [31:0] block_bitmap,
  output logic [4:0]  window_offset,
  output logic        window_first_bank,

  output logic [15:0] parity_count,
  output logic        busy
);

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_valid && accept_enable;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= read_index;
  end

  // descriptor macro read
  logic access_valid;
  logic access_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_select <= request_index[8];
  end

  // decode ahead of the descriptor register
  logic [46:0] word;
  logic [31:0] bitmap;

  assign word = access_select ? read_word[1] : read_word[0];
  assign bitmap = word[31:0];

  // each half of the bitmap is counted by a carry-save tree of full adders,
  // about nine gates deep, and the halves are added in the next cycle,
  // because a full count or an adder chain behind the macro output does not fit
  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  function automatic logic [4:0] count16(input logic [15:0] x);
    logic [1:0] s0;
    logic [1:0] s1;
    logic [1:0] s2;
    logic [1:0] s3;
    logic [1:0] s4;
    logic [1:0] t0;
    logic [1:0] t1;
    logic [1:0] u0;
    logic [1:0] v0;
    logic [1:0] v1;
    logic [1:0] w0;
    logic       f0;
    logic       h0;
    logic       m0;
    s0 = full_add(x[0], x[1], x[2]);
    s1 = full_add(x[3], x[4], x[5]);
    s2 = full_add(x[6], x[7], x[8]);
    s3 = full_add(x[9], x[10], x[11]);
    s4 = full_add(x[12], x[13], x[14]);
    t0 = full_add(s0[0], s1[0], s2[0]);
    t1 = full_add(s3[0], s4[0], x[15]);
    u0 = full_add(s0[1], s1[1], s2[1]);
    f0 = t0[0] & t1[0];
    v0 = full_add(u0[0], s3[1], s4[1]);
    v1 = full_add(t0[1], t1[1], f0);
    h0 = v0[0] & v1[0];
    w0 = full_add(u0[1], v0[1], v1[1]);
    m0 = w0[0] & h0;
    return {w0[1] & m0, w0[1] ^ m0, w0[0] ^ h0, v0[0] ^ v1[0], t0[0] ^ t1[0]};
  endfunction

  logic [4:0] half_count [2];

  assign half_count[0] = count16(bitmap[15:0]);
  assign half_count[1] = count16(bitmap[31:16]);

  // descriptor register
  logic        descriptor_valid;
  logic [31:0] descriptor_bitmap;
  logic [13:0] descriptor_base;
  logic        descriptor_parity;
  logic [4:0]  descriptor_half_count [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    descriptor_bitmap <= bitmap;
    descriptor_base <= word[45:32];
    descriptor_parity <= ^word[46:32];
    descriptor_half_count[0] <= half_count[0];
    descriptor_half_count[1] <= half_count[1];
  end

  // the bitmap parity is the low bit of the two half counts, so only the
  // base and parity bits are folded ahead of the register
  logic parity_good;
  logic good;

  assign parity_good = ~(descriptor_parity ^ descriptor_half_count[0][0] ^ descriptor_half_count[1][0]);
  assign good = descriptor_valid && parity_good;

  // data macros spanned by the block, offset plus count against a limit as
  // one carry-save step and a carry-out
  function automatic logic span_exceeds(input logic [4:0] offset, input logic [4:0] low,
                                        input logic [4:0] high, input logic [5:0] limit);
    logic [6:0] sum_bits;
    logic [6:0] carry_bits;
    sum_bits = 7'(offset) ^ 7'(low) ^ 7'(high);
    carry_bits = ((7'(offset) & 7'(low)) | (7'(offset) & 7'(high)) | (7'(low) & 7'(high))) << 1;
    return sum_bits + carry_bits + {1'b0, ~limit} >= 7'd64;
  endfunction

  logic [4:0] offset;
  logic [8:0] row;
  logic       block_read;
  logic       first_low;
  logic       first_high;
  logic       second_low;
  logic       second_high;

  assign offset = descriptor_base[4:0];
  assign row = descriptor_base[13:5];
  assign block_read = good && descriptor_bitmap != 32'd0;
  assign first_low = block_read && !offset[4];
  assign first_high = block_read && span_exceeds(offset, descriptor_half_count[0], descriptor_half_count[1], 6'd16);
  assign second_low = block_read && span_exceeds(offset, descriptor_half_count[0], descriptor_half_count[1], 6'd32);
  assign second_high = block_read && span_exceeds(offset, descriptor_half_count[0], descriptor_half_count[1], 6'd48);

  // fetch register, drives the data macros directly
  logic parity_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      data_enable <= 4'd0;
      parity_error <= 1'b0;
    end else begin
      block_valid <= descriptor_valid;
      data_enable <= row[0] ? {first_high, first_low, second_high, second_low}
                            : {second_high, second_low, first_high, first_low};
      parity_error <= descriptor_valid && !parity_good;
    end
  end

  always_ff @(posedge clk) begin
    block_good <= good;
    block_bitmap <= descriptor_bitmap;
    data_address[0] <= row[8:1] + 8'(row[0]);
    data_address[1] <= row[8:1];
    window_offset <= offset;
    window_first_bank <= row[0];
  end

  assign bank_read[0] = data_enable[0] || data_enable[1];
  assign bank_read[1] = data_enable[2] || data_enable[3];

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      parity_count <= 16'd0;
    end else if (parity_error && parity_count != 16'hffff) begin
      parity_count <= parity_count + 16'd1;
    end
  end

  assign busy = request_valid || access_valid || descriptor_valid || block_valid;

endmodule
