module smb_load_bus #(
  parameter int NUM_PARTITIONS = 8,
  parameter int NUM_PAIRS      = (NUM_PARTITIONS + 1) / 2
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [2:0]                    in_partition,
  input  logic [255:0]                  in_bytes,
  input  logic [5:0]                    in_count,
  input  logic [31:0]                   in_bitmap,
  input  logic [8:0]                    in_index,
  input  logic                          in_flush,
  input  logic [NUM_PARTITIONS-1:0]     packer_busy,
  output logic                          empty,

  output logic [NUM_PARTITIONS-1:0]     bus_valid,
  output logic [NUM_PAIRS-1:0][255:0]   bus_bytes,
  output logic [NUM_PAIRS-1:0][5:0]     bus_count,
  output logic [NUM_PAIRS-1:0][31:0]    bus_bitmap,
  output logic [NUM_PAIRS-1:0][8:0]     bus_index,
  output logic [NUM_PAIRS-1:0]          bus_flush,

  input  logic [NUM_PARTITIONS-1:0]     partition_load_ready,
  input  logic [NUM_PARTITIONS-1:0]     partition_load_pending,
  input  logic [NUM_PARTITIONS-1:0]     partition_ready,
  output logic [NUM_PARTITIONS-1:0]     load_pending
);

  localparam int WIDTH = 256 + 6 + 32 + 9 + 1;

  logic [WIDTH-1:0]              in_block;
  logic [NUM_PAIRS-1:0]          pair_hit;
  logic [NUM_PAIRS-1:0]          pair_full;
  logic [NUM_PAIRS-1:0][1:0]     entry_valid;
  logic [NUM_PAIRS-1:0][1:0]     entry_odd;
  logic [NUM_PAIRS-1:0]          head_valid;
  logic [NUM_PAIRS-1:0]          head_odd;
  logic [2*NUM_PAIRS-1:0]        pair_load_ready;

  assign in_block = {in_flush, in_index, in_bitmap, in_count, in_bytes};
  assign pair_load_ready = (2*NUM_PAIRS)'(partition_load_ready);

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_hit[pair] = in_partition[2:1] == 2'(pair);
    end
  end

  // ready to the packer
  // Each pair stage is a two-entry queue, and the ready that runs up the strip to the packer depends on
  // its registered fill state alone. A partition's load_ready reaches only the queue's valid and pointer
  // flops, never a clock-gate enable: launched late from the end of the partition's tree, it missed the
  // early clock of the old single-entry stage's gate by 59 ps at SS.
  assign in_ready = (pair_hit & ~pair_full) != '0;

  // one queue per pair of partitions, placed beside the pair
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : gen_pair
    logic                  write_pointer;
    logic                  read_pointer;
    logic                  push;
    logic                  pop;
    logic [1:0][WIDTH-1:0] entry_block;

    assign push = in_valid && pair_hit[pair] && !pair_full[pair];
    assign head_valid[pair] = entry_valid[pair][read_pointer];
    assign head_odd[pair] = entry_odd[pair][read_pointer];
    assign pop = head_valid[pair] && pair_load_ready[2*pair + int'(head_odd[pair])];
    assign pair_full[pair] = entry_valid[pair] == 2'b11;

    for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
      logic             entry_clk;
      logic [WIDTH-1:0] stored_block;
      logic             stored_odd;

      smb_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && write_pointer == 1'(entry)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_block <= in_block;
        stored_odd <= in_partition[0];
      end

      assign entry_block[entry] = stored_block;
      assign entry_odd[pair][entry] = stored_odd;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[pair] <= 2'b00;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        if (push) begin
          entry_valid[pair][write_pointer] <= 1'b1;
          write_pointer <= !write_pointer;
        end
        if (pop) begin
          entry_valid[pair][read_pointer] <= 1'b0;
          read_pointer <= !read_pointer;
        end
      end
    end

    assign {bus_flush[pair], bus_index[pair], bus_bitmap[pair], bus_count[pair], bus_bytes[pair]} =
      entry_block[read_pointer];
  end

  // the head entry is offered to its partition
  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      bus_valid[p] = head_valid[p/2] && head_odd[p/2] == 1'(p % 2);
    end
  end

  assign empty = entry_valid == '0;

  // pending covers the packer, both queue entries and the partition without a gap
  logic [NUM_PARTITIONS-1:0] queued;

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      queued[p] = 1'b0;
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_valid[p/2][entry] && entry_odd[p/2][entry] == 1'(p % 2)) begin
          queued[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= '1;
    end else begin
      load_pending <= packer_busy | queued | partition_load_pending | ~partition_ready;
    end
  end

endmodule
