module smb_packer #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,
  input  logic                      block_load,

  input  logic                      load_valid,
  output logic                      load_ready,
  input  logic [255:0]              load_data,
  input  logic                      load_fp8,
  input  logic [2:0]                load_partition,
  input  logic [8:0]                load_index,
  input  logic                      load_flush,

  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [2:0]                out_partition,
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
  logic         skid_fp8;
  logic [31:0]  skid_bitmap;
  logic [2:0]   skid_partition;
  logic [8:0]   skid_index;
  logic         skid_flush;
  logic         skid_valid_next;

  logic             s1_valid;
  logic [2:0]       s1_partition;
  logic [255:0]     s1_data;
  logic [31:0]      s1_bitmap;
  logic [31:0][2:0] s1_local_shift;
  logic [3:0][3:0]  s1_group_zeros;
  logic [8:0]       s1_index;
  logic             s1_flush;

  logic             s2_valid;
  logic [2:0]       s2_partition;
  logic [255:0]     s2_data;
  logic [31:0][4:1] s2_lane_shift;
  logic [5:0]       s2_zero_count;
  logic [31:0]      s2_bitmap;
  logic [8:0]       s2_index;
  logic             s2_flush;

  logic               advance;
  logic               push;
  logic               pop;
  logic               output_valid;
  logic               output_valid_next;
  logic               output_load;
  logic [2:0]         output_partition;
  logic [255:0]       output_bytes;
  logic [5:0]         output_count;
  logic [31:0]        output_bitmap;
  logic [8:0]         output_index;
  logic               output_flush;
  logic               spare_valid;
  logic               spare_valid_next;
  logic               spare_load;
  logic [2:0]         spare_partition;
  logic [255:0]       spare_bytes;
  logic [5:0]         spare_count;
  logic [31:0]        spare_bitmap;
  logic [8:0]         spare_index;
  logic               spare_flush;
  logic [255:0]       compact_bytes;

  function automatic logic [31:0] nonzero_lanes(logic [255:0] data, logic fp8);
    for (int lane = 0; lane < 32; lane++) begin
      nonzero_lanes[lane] = (data[8*lane +: 7] != 7'd0) || (data[8*lane+7] && !fp8);
    end
  endfunction

  // the bitmap is formed ahead of the input register, so the next stage only counts zeros. the skid
  // keeps the fp8 flag instead and forms its bitmap again from its own register.
  assign input_bitmap = nonzero_lanes(load_data, load_fp8);
  assign skid_bitmap = nonzero_lanes(skid_data, skid_fp8);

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

  // data registers are clock gated by their load enables
  logic skid_clk;
  logic s0_clk;

  smb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  smb_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (s0_free),
    .test_enable (test_enable),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= load_data;
    skid_fp8 <= load_fp8;
    skid_partition <= load_partition;
    skid_index <= load_index;
    skid_flush <= load_flush;
  end

  always_ff @(posedge s0_clk) begin
    s0_data <= skid_valid ? skid_data : load_data;
    s0_bitmap <= skid_valid ? skid_bitmap : input_bitmap;
    s0_partition <= skid_valid ? skid_partition : load_partition;
    s0_index <= skid_valid ? skid_index : load_index;
    s0_flush <= skid_valid ? skid_flush : load_flush;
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

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= s0_valid;
    end
  end

  logic stage_clk;

  smb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s1_partition <= s0_partition;
    s1_data <= s0_data;
    s1_bitmap <= s0_bitmap;
    s1_local_shift <= local_shift;
    s1_group_zeros <= group_zeros;
    s1_index <= s0_index;
    s1_flush <= s0_flush;
  end

  // compaction inside each group, then of the groups together. a lane moves down by its zero count
  // one bit at a time, lowest bit first, so no two lanes ever collide. the first bit of the group
  // step is taken ahead of the S2 register to balance the two stages. from that step on an empty
  // lane carries zero data and a zero count, so the later steps need no lane valid bits.
  logic [31:0] local_valid [4];
  logic [7:0] local_data [4][32];
  logic [2:0] local_count [4][32];
  logic [3:0][4:0] group_shift;
  logic [31:0] merge_valid;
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

  always_ff @(posedge stage_clk) begin
    s2_partition <= s1_partition;
    for (int lane = 0; lane < 32; lane++) begin
      s2_data[8*lane +: 8] <= merge_data[1][lane];
      s2_lane_shift[lane] <= merge_count[1][lane][4:1];
    end
    s2_zero_count <= zero_count;
    s2_bitmap <= s1_bitmap;
    s2_index <= s1_index;
    s2_flush <= s1_flush;
  end

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merge_valid[lane] = local_valid[3][lane];
      merge_data[0][lane] = local_data[3][lane];
      merge_count[0][lane] = group_shift[lane / 8];
    end
    for (int lane = 0; lane < 32; lane++) begin
      logic stay;
      logic arrive;
      stay = merge_valid[lane] && !merge_count[0][lane][0];
      arrive = (lane < 31) && merge_valid[(lane + 1) % 32] && merge_count[0][(lane + 1) % 32][0];
      merge_data[1][lane] = (merge_data[0][lane] & {8{stay}})
                          | (merge_data[0][(lane + 1) % 32] & {8{arrive}});
      merge_count[1][lane] = (merge_count[0][lane] & {5{stay}})
                           | (merge_count[0][(lane + 1) % 32] & {5{arrive}});
    end
    for (int lane = 0; lane < 32; lane++) begin
      merge_data[2][lane] = s2_data[8*lane +: 8];
      merge_count[2][lane] = {s2_lane_shift[lane], 1'b0};
    end
    for (int bit_index = 1; bit_index < 5; bit_index++) begin
      for (int lane = 0; lane < 32; lane++) begin
        logic stay;
        logic arrive;
        int source;
        source = lane + (1 << bit_index);
        stay = !merge_count[bit_index+1][lane][bit_index];
        arrive = (source < 32) && merge_count[bit_index+1][source % 32][bit_index];
        merge_data[bit_index+2][lane] = (merge_data[bit_index+1][lane] & {8{stay}})
                                      | (merge_data[bit_index+1][source % 32] & {8{arrive}});
        merge_count[bit_index+2][lane] = (merge_count[bit_index+1][lane] & {5{stay}})
                                       | (merge_count[bit_index+1][source % 32] & {5{arrive}});
      end
    end
    for (int lane = 0; lane < 32; lane++) begin
      compact_bytes[8*lane +: 8] = merge_data[6][lane];
    end
  end

  // output register and spare entry
  // the stage enable is a register, so it is decided one cycle ahead from the occupancy that the
  // output will have. the spare entry takes the block that is already moving when the load bus stops
  // taking blocks. the ready from the bus reaches only the valid bits and the two clock gate enables,
  // and the bus is driven straight from the output register.
  assign push = advance && s2_valid;
  assign out_valid = output_valid;
  assign pop = output_valid && out_ready;

  assign output_load = (pop && (spare_valid || push)) || (!output_valid && push);
  assign spare_load = push && (pop ? spare_valid : output_valid);
  assign output_valid_next = pop ? (spare_valid || push) : (output_valid || push);
  assign spare_valid_next = pop ? (spare_valid && push) : (spare_valid || (output_valid && push));

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
      advance <= 1'b1;
    end else begin
      output_valid <= output_valid_next;
      spare_valid <= spare_valid_next;
      advance <= !(advance ? s1_valid : s2_valid) || !spare_valid_next;
    end
  end

  logic output_clk;
  logic spare_clk;

  smb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  smb_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_partition <= s2_partition;
    spare_bytes <= compact_bytes;
    spare_count <= 6'd32 - s2_zero_count;
    spare_bitmap <= s2_bitmap;
    spare_index <= s2_index;
    spare_flush <= s2_flush;
  end

  always_ff @(posedge output_clk) begin
    output_partition <= spare_valid ? spare_partition : s2_partition;
    output_bytes <= spare_valid ? spare_bytes : compact_bytes;
    output_count <= spare_valid ? spare_count : 6'd32 - s2_zero_count;
    output_bitmap <= spare_valid ? spare_bitmap : s2_bitmap;
    output_index <= spare_valid ? spare_index : s2_index;
    output_flush <= spare_valid ? spare_flush : s2_flush;
  end

  assign out_partition = output_partition;
  assign out_bytes = output_bytes;
  assign out_count = output_count;
  assign out_bitmap = output_bitmap;
  assign out_index = output_index;
  assign out_flush = output_flush;

  // blocks still in the packer, by target
  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      busy[p] = (keep && load_partition == 3'(p))
             || (skid_valid && skid_partition == 3'(p))
             || (s0_valid && s0_partition == 3'(p))
             || (s1_valid && s1_partition == 3'(p))
             || (s2_valid && s2_partition == 3'(p))
             || (output_valid && output_partition == 3'(p))
             || (spare_valid && spare_partition == 3'(p));
    end
  end

  assign empty = !skid_valid && !s0_valid && !s1_valid && !s2_valid && !output_valid;

endmodule
