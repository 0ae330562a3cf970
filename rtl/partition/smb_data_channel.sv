module smb_data_channel #(
  parameter bit BANK = 1'b0,
  parameter bit HALF = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         macro_block,

  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic [4:0]   window_offset,
  input  logic         window_first_bank,

  input  logic         write_grant,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  input  logic [255:0] window_in,
  output logic [255:0] window_out,

  input  logic         mbist_select,
  input  logic         mbist_valid,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_address,
  input  logic         mbist_data,
  input  logic         mbist_fail_clear,
  output logic         mbist_fail
);

  // collar command, second register stage
  logic       collar_select;
  logic       collar_valid;
  logic       collar_write;
  logic [7:0] collar_address;
  logic       collar_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_select <= 1'b0;
      collar_valid <= 1'b0;
    end else begin
      collar_select <= mbist_select;
      collar_valid <= mbist_valid;
    end
  end

  always_ff @(posedge clk) begin
    collar_write <= mbist_write;
    collar_address <= mbist_address;
    collar_data <= mbist_data;
  end

  // macro inputs
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] macro_write_data;
  logic [127:0] read_data;

  always_comb begin
    if (collar_select) begin
      chip_enable = collar_valid;
      write_enable = collar_write;
      address = collar_address;
      macro_write_data = {128{collar_data}};
    end else begin
      chip_enable = read_enable || write_grant;
      write_enable = write_grant;
      address = write_grant ? write_address : read_address;
      macro_write_data = write_data;
    end
  end

  smb_sram_256x128 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable && !macro_block),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (macro_write_data),
    .read_data    (read_data)
  );

  // row register, loaded only by a read. Bytes of a macro that the block
  // does not span land in window bytes at or above the block's count, which
  // the expansion never selects, so they need no clearing.
  logic         read_taken;
  logic         row_clk;
  logic [127:0] row_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= chip_enable && !write_enable && !macro_block;
    end
  end

  smb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= read_data;
  end

  // local copies of the window controls
  logic [4:0] offset_macro;
  logic       first_bank_macro;
  logic [4:0] offset_row;
  logic       first_bank_row;

  always_ff @(posedge clk) begin
    offset_macro <= window_offset;
    first_bank_macro <= window_first_bank;
    offset_row <= offset_macro;
    first_bank_row <= first_bank_macro;
  end

  // row byte i lands in window byte (i - offset) mod 32, by a 16-byte rotate
  // on the low offset bits and a steer of each byte into one window half
  logic [127:0] kept;
  logic [127:0] rotated [5];
  logic [255:0] placed;
  logic         first_row_here;
  logic         base_half;

  assign first_row_here = first_bank_row == BANK;
  assign base_half = HALF ^ offset_row[4];

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      kept[8 * m +: 8] = ((5'(16 * HALF + m) >= offset_row) == first_row_here) ? row_data[8 * m +: 8] : 8'd0;
    end
  end

  assign rotated[0] = kept;

  for (genvar s = 0; s < 4; s++) begin : gen_rotate
    assign rotated[s+1] = offset_row[s] ? {rotated[s][8 * (2 ** s) - 1:0], rotated[s][127:8 * (2 ** s)]}
                                        : rotated[s];
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic upper;
      upper = base_half ^ (5'(p) + 5'(offset_row[3:0]) >= 5'd16);
      placed[8 * p +: 8] = upper ? 8'd0 : rotated[4][8 * p +: 8];
      placed[128 + 8 * p +: 8] = upper ? rotated[4][8 * p +: 8] : 8'd0;
    end
  end

  assign window_out = window_in | placed;

  // sticky compare
  logic compare_valid_macro;
  logic compare_valid_row;
  logic compare_data_macro;
  logic compare_data_row;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_macro <= 1'b0;
      compare_valid_row <= 1'b0;
    end else begin
      compare_valid_macro <= collar_select && collar_valid && !collar_write;
      compare_valid_row <= compare_valid_macro;
    end
  end

  always_ff @(posedge clk) begin
    compare_data_macro <= collar_data;
    compare_data_row <= compare_data_macro;
  end

  assign mismatch = compare_data_row ? !(&row_data) : (|row_data);

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_fail_clear) begin
      mbist_fail <= 1'b0;
    end else if (compare_valid_row && mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
