module smb_expander (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         block_valid,
  input  logic         block_good,
  input  logic [31:0]  block_bitmap,
  input  logic [255:0] window,

  output logic         dense_valid,
  output logic [255:0] dense_data,
  output logic         busy
);

  // lane j takes the packed byte that sits the zeros below j lower, so the
  // expansion is run as the inverse of a compaction that shifts by 1, 2, 4,
  // 8 and 16 in turn, with the compaction run on the control alone and its
  // moves driving five mux stages on the window in reverse order

  // bitmap beside the data macro read, cleared for bad parity
  logic        valid_macro;
  logic [31:0] bitmap_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_macro <= 1'b0;
    end else begin
      valid_macro <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    bitmap_macro <= block_good ? block_bitmap : 32'd0;
  end

  // zero counts within groups of eight lanes, and group bases
  logic [2:0] local_count [32];
  logic [3:0] group_count [4];
  logic [4:0] base_count [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_count[g] = 4'd0;
      for (int j = 0; j < 8; j++) begin
        local_count[8 * g + j] = group_count[g][2:0];
        group_count[g] = group_count[g] + 4'(!bitmap_macro[8 * g + j]);
      end
    end
  end

  assign base_count[0] = 5'd0;
  assign base_count[1] = 5'(group_count[0]);
  assign base_count[2] = 5'(group_count[0]) + 5'(group_count[1]);
  assign base_count[3] = 5'(group_count[0]) + 5'(group_count[1]) + 5'(group_count[2]);

  logic        valid_row;
  logic [31:0] bitmap_row;
  logic [2:0]  local_row [32];
  logic [4:0]  base_row [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_row <= 1'b0;
    end else begin
      valid_row <= valid_macro;
    end
  end

  always_ff @(posedge clk) begin
    bitmap_row <= bitmap_macro;
    for (int j = 0; j < 32; j++) begin
      local_row[j] <= local_count[j];
    end
    for (int g = 0; g < 4; g++) begin
      base_row[g] <= base_count[g];
    end
  end

  // compaction of the control, lsb first
  logic [31:0] present [5];
  logic [4:0]  distance [5][32];
  logic [31:0] move [5];

  always_comb begin
    present[0] = bitmap_row;
    for (int j = 0; j < 32; j++) begin
      distance[0][j] = base_row[j / 8] + 5'(local_row[j]);
    end
    for (int s = 0; s < 5; s++) begin
      for (int r = 0; r < 32; r++) begin
        move[s][r] = present[s][r] && distance[s][r][s];
      end
      if (s < 4) begin
        for (int p = 0; p < 32; p++) begin
          if (p + (1 << s) < 32 && move[s][p + (1 << s)]) begin
            present[s + 1][p] = 1'b1;
            distance[s + 1][p] = distance[s][p + (1 << s)];
          end else begin
            present[s + 1][p] = present[s][p] && !distance[s][p][s];
            distance[s + 1][p] = distance[s][p];
          end
        end
      end
    end
  end

  // moves registered with the window
  logic        valid_window;
  logic [31:0] bitmap_window;
  logic [31:0] move_window [5];
  logic [7:0]  window_byte [32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_window <= 1'b0;
    end else begin
      valid_window <= valid_row;
    end
  end

  always_ff @(posedge clk) begin
    bitmap_window <= bitmap_row;
    for (int s = 0; s < 5; s++) begin
      move_window[s] <= move[s];
    end
    for (int j = 0; j < 32; j++) begin
      window_byte[j] <= window[8 * j +: 8];
    end
  end

  // expansion, msb first, into the output register
  logic [7:0] stage_byte [6][32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      stage_byte[5][j] = window_byte[j];
    end
    for (int s = 4; s >= 0; s--) begin
      for (int r = 0; r < 32; r++) begin
        if (r >= (1 << s) && move_window[s][r]) begin
          stage_byte[s][r] = stage_byte[s + 1][r - (1 << s)];
        end else begin
          stage_byte[s][r] = stage_byte[s + 1][r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dense_valid <= 1'b0;
    end else begin
      dense_valid <= valid_window;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      dense_data[8 * j +: 8] <= bitmap_window[j] ? stage_byte[0][j] : 8'd0;
    end
  end

  assign busy = valid_macro || valid_row || valid_window;

endmodule
