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

  logic [WIDTH-1:0]          in_block;
  logic [NUM_PAIRS-1:0]      pair_hit;
  logic [NUM_PAIRS-1:0]      head_valid;
  logic [NUM_PAIRS-1:0]      head_odd;
  logic [NUM_PAIRS-1:0]      skid_valid;
  logic [NUM_PAIRS-1:0]      skid_odd;
  logic [2*NUM_PAIRS-1:0]    pair_load_ready;

  assign in_block = {in_flush, in_index, in_bitmap, in_count, in_bytes};
  assign pair_load_ready = (2*NUM_PAIRS)'(partition_load_ready);

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_hit[pair] = in_partition[2:1] == 2'(pair);
    end
  end

  // ready to the packer
  // Each pair stage holds a head register and a skid entry, and the ready that runs up the strip to the
  // packer is the skid entry's registered valid bit alone. A partition's load_ready reaches only the head's
  // input multiplexer and the valid bits, never a clock-gate enable: launched late from the end of the
  // partition's tree, it missed the early clock of the old single-entry stage's gate by 59 ps at SS.
  assign in_ready = (pair_hit & ~skid_valid) != '0;

  // one stage per pair of partitions, placed beside the pair
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : gen_pair
    logic             push;
    logic             pop;
    logic             head_free;
    logic             head_clk;
    logic             skid_clk;
    logic [WIDTH-1:0] head_block;
    logic [WIDTH-1:0] skid_block;
    logic             head_partition;
    logic             skid_partition;

    assign push = in_valid && pair_hit[pair] && !skid_valid[pair];
    assign pop = head_valid[pair] && pair_load_ready[2*pair + int'(head_odd[pair])];
    assign head_free = !head_valid[pair] || pop;

    // the head takes the skid entry or the incoming block whenever it is free, and holds otherwise
    smb_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (push || skid_valid[pair]),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (head_free) begin
        head_block <= skid_valid[pair] ? skid_block : in_block;
        head_partition <= skid_valid[pair] ? skid_partition : in_partition[0];
      end
    end

    // a push also writes the skid entry when the head is free, where it is not marked valid
    smb_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (test_enable),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_block <= in_block;
      skid_partition <= in_partition[0];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[pair] <= 1'b0;
        skid_valid[pair] <= 1'b0;
      end else begin
        if (head_free) begin
          head_valid[pair] <= skid_valid[pair] || push;
          skid_valid[pair] <= 1'b0;
        end else if (push) begin
          skid_valid[pair] <= 1'b1;
        end
      end
    end

    assign head_odd[pair] = head_partition;
    assign skid_odd[pair] = skid_partition;
    assign {bus_flush[pair], bus_index[pair], bus_bitmap[pair], bus_count[pair], bus_bytes[pair]} = head_block;
  end

  // the head is offered to its partition
  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      bus_valid[p] = head_valid[p/2] && head_odd[p/2] == 1'(p % 2);
    end
  end

  assign empty = (head_valid | skid_valid) == '0;

  // pending covers the packer, both entries and the partition without a gap
  logic [NUM_PARTITIONS-1:0] queued;

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      queued[p] = (head_valid[p/2] && head_odd[p/2] == 1'(p % 2)) || (skid_valid[p/2] && skid_odd[p/2] == 1'(p % 2));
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
