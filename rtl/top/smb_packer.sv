module smb_packer #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      block_load,

  input  logic                      load_valid,
  output logic                      load_ready,
  input  logic [255:0]              load_data,
  input  logic                      load_fp8,
  input  logic [2:0]                load_partition,
  input  logic [8:0]                load_index,
  input  logic                      load_flush,

  input  logic [NUM_PARTITIONS-1:0] target_ready,
  output logic                      out_valid,
  output logic [NUM_PARTITIONS-1:0] out_target,
  output logic [255:0]              out_bytes,
  output logic [5:0]                out_count,
  output logic [31:0]               out_bitmap,
  output logic [8:0]                out_index,
  output logic                      out_flush,

  output logic [NUM_PARTITIONS-1:0] busy,
  output logic                      empty,
  output logic [15:0]               dropped_count
);

  localparam logic [3:0] PartitionLimit = 4'(NUM_PARTITIONS);

  logic accept;
  logic in_range;
  logic keep;
  logic [31:0] input_bitmap;
  logic dropped;

  logic         s0_valid;
  logic [255:0] s0_data;
  logic [31:0]  s0_bitmap;
  logic [2:0]   s0_partition;
  logic [8:0]   s0_index;
  logic         s0_flush;
  logic         s0_free;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_bitmap;
  logic [2:0]   skid_partition;
  logic [8:0]   skid_index;
  logic         skid_flush;
  logic         skid_valid_next;

  logic                      s1_valid;
  logic [NUM_PARTITIONS-1:0] s1_target;
  logic [255:0]              s1_data;
  logic [31:0]               s1_bitmap;
  logic [31:0][2:0]          s1_local_shift;
  logic [3:0][3:0]           s1_group_zeros;
  logic [8:0]                s1_index;
  logic                      s1_flush;

  logic                      s2_valid;
  logic [NUM_PARTITIONS-1:0] s2_target;
  logic [31:0]               s2_lane_valid;
  logic [255:0]              s2_data;
  logic [31:0][4:1]          s2_lane_shift;
  logic [5:0]                s2_zero_count;
  logic [31:0]               s2_bitmap;
  logic [8:0]                s2_index;
  logic                      s2_flush;

  logic                      s3_valid;
  logic [NUM_PARTITIONS-1:0] s3_target;
  logic                      advance;
  logic                      target_hit_next;
  logic                      target_hit;

  // the bitmap is formed ahead of the input register, so the next stage only counts zeros
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      input_bitmap[lane] = (load_data[8*lane +: 7] != 7'd0) || (load_data[8*lane+7] && !load_fp8);
    end
  end

  assign in_range = {1'b0, load_partition} < PartitionLimit;
  assign accept = load_valid && load_ready;
  assign keep = accept && in_range;
  assign s0_free = !s0_valid || advance;
  assign skid_valid_next = !s0_free && (skid_valid || keep);

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid <= 1'b0;
      skid_valid <= 1'b0;
      load_ready <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (s0_free) begin
        s0_valid <= skid_valid || keep;
      end
      skid_valid <= skid_valid_next;
      load_ready <= !skid_valid_next && !block_load;
      dropped <= accept && !in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= load_data;
      skid_bitmap <= input_bitmap;
      skid_partition <= load_partition;
      skid_index <= load_index;
      skid_flush <= load_flush;
    end
    if (s0_free) begin
      s0_data <= skid_valid ? skid_data : load_data;
      s0_bitmap <= skid_valid ? skid_bitmap : input_bitmap;
      s0_partition <= skid_valid ? skid_partition : load_partition;
      s0_index <= skid_valid ? skid_index : load_index;
      s0_flush <= skid_valid ? skid_flush : load_flush;
    end
  end

  // dropped partition counter
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= '0;
    end else if (dropped && dropped_count != 16'hffff) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // zero counts within each group of eight lanes
  logic [31:0][2:0] local_shift;
  logic [3:0][3:0] group_zeros;
  logic [NUM_PARTITIONS-1:0] s0_target;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [3:0] zeros;
      zeros = 4'd0;
      for (int offset = 0; offset < 8; offset++) begin
        local_shift[8*group + offset] = zeros[2:0];
        zeros = zeros + {3'd0, !s0_bitmap[8*group + offset]};
      end
      group_zeros[group] = zeros;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      s0_target[p] = s0_partition == 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_target <= s0_target;
      s1_data <= s0_data;
      s1_bitmap <= s0_bitmap;
      s1_local_shift <= local_shift;
      s1_group_zeros <= group_zeros;
      s1_index <= s0_index;
      s1_flush <= s0_flush;
    end
  end

  // compaction inside each group, then of the groups together. a lane moves down by its zero count
  // one bit at a time, lowest bit first, so no two lanes ever collide. the first bit of the group
  // step is taken ahead of the S2 register to balance S2 against S3.
  logic [31:0] local_valid [4];
  logic [7:0] local_data [4][32];
  logic [2:0] local_count [4][32];
  logic [3:0][4:0] group_shift;
  logic [31:0] merge_valid [7];
  logic [7:0] merge_data [7][32];
  logic [4:0] merge_count [7][32];
  logic [5:0] zero_count;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      local_valid[0][lane] = s1_bitmap[lane];
      local_data[0][lane] = s1_data[8*lane +: 8];
      local_count[0][lane] = s1_local_shift[lane];
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      for (int lane = 0; lane < 32; lane++) begin
        logic stay;
        logic arrive;
        int source;
        source = lane + (1 << bit_index);
        stay = local_valid[bit_index][lane] && !local_count[bit_index][lane][bit_index];
        arrive = (source / 8 == lane / 8) && local_valid[bit_index][source % 32] && local_count[bit_index][source % 32][bit_index];
        local_valid[bit_index+1][lane] = stay || arrive;
        local_data[bit_index+1][lane] = (local_data[bit_index][lane] & {8{stay}})
                                      | (local_data[bit_index][source % 32] & {8{arrive}});
        local_count[bit_index+1][lane] = (local_count[bit_index][lane] & {3{stay}})
                                       | (local_count[bit_index][source % 32] & {3{arrive}});
      end
    end
  end

  always_comb begin
    group_shift[0] = 5'd0;
    group_shift[1] = {1'b0, s1_group_zeros[0]};
    group_shift[2] = 5'(s1_group_zeros[0]) + 5'(s1_group_zeros[1]);
    group_shift[3] = 5'(s1_group_zeros[0]) + 5'(s1_group_zeros[1]) + 5'(s1_group_zeros[2]);
    zero_count = (6'(s1_group_zeros[0]) + 6'(s1_group_zeros[1])) + (6'(s1_group_zeros[2]) + 6'(s1_group_zeros[3]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_target <= s1_target;
      for (int lane = 0; lane < 32; lane++) begin
        s2_lane_valid[lane] <= merge_valid[1][lane];
        s2_data[8*lane +: 8] <= merge_data[1][lane];
        s2_lane_shift[lane] <= merge_count[1][lane][4:1];
      end
      s2_zero_count <= zero_count;
      s2_bitmap <= s1_bitmap;
      s2_index <= s1_index;
      s2_flush <= s1_flush;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merge_valid[0][lane] = local_valid[3][lane];
      merge_data[0][lane] = local_data[3][lane];
      merge_count[0][lane] = group_shift[lane / 8];
    end
    for (int lane = 0; lane < 32; lane++) begin
      merge_valid[2][lane] = s2_lane_valid[lane];
      merge_data[2][lane] = s2_data[8*lane +: 8];
      merge_count[2][lane] = {s2_lane_shift[lane], 1'b0};
    end
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int lane = 0; lane < 32; lane++) begin
        logic stay;
        logic arrive;
        int step;
        int source;
        step = (bit_index == 0) ? 0 : bit_index + 1;
        source = lane + (1 << bit_index);
        stay = merge_valid[step][lane] && !merge_count[step][lane][bit_index];
        arrive = (source < 32) && merge_valid[step][source % 32] && merge_count[step][source % 32][bit_index];
        merge_valid[step+1][lane] = stay || arrive;
        merge_data[step+1][lane] = (merge_data[step][lane] & {8{stay}})
                                 | (merge_data[step][source % 32] & {8{arrive}});
        merge_count[step+1][lane] = (merge_count[step][lane] & {5{stay}})
                                  | (merge_count[step][source % 32] & {5{arrive}});
      end
    end
  end

  // the target check is registered one cycle ahead for the block that S3 will hold next, so a block
  // reaches the partition three cycles after the ready it used, inside the four-cycle window. a
  // waiting block holds every stage at once, and the common enable is its own register.
  assign target_hit_next = ((advance ? s2_target : s3_target) & target_ready) != '0;
  assign out_valid = s3_valid && target_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      target_hit <= 1'b0;
      advance <= 1'b1;
    end else begin
      if (advance) begin
        s3_valid <= s2_valid;
      end
      target_hit <= target_hit_next;
      advance <= !(advance ? s2_valid : s3_valid) || target_hit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_target <= s2_target;
      for (int lane = 0; lane < 32; lane++) begin
        out_bytes[8*lane +: 8] <= merge_data[6][lane];
      end
      out_count <= 6'd32 - s2_zero_count;
      out_bitmap <= s2_bitmap;
      out_index <= s2_index;
      out_flush <= s2_flush;
    end
  end

  assign out_target = s3_target;

  // blocks still in the packer, by target
  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      busy[p] = (keep && load_partition == 3'(p))
             || (skid_valid && skid_partition == 3'(p))
             || (s0_valid && s0_target[p])
             || (s1_valid && s1_target[p])
             || (s2_valid && s2_target[p])
             || (s3_valid && s3_target[p]);
    end
  end

  assign empty = !s0_valid && !skid_valid && !s1_valid && !s2_valid && !s3_valid;

endmodule
