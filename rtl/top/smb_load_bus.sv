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

  logic [NUM_PAIRS-1:0] pair_ready;
  logic [NUM_PAIRS-1:0] pair_hit;

  // pair stage ready
  // each pair stage is a single register with a combinational ready. the partition's load_ready is
  // a register beside the stage, and the ready that crosses the strip reaches only a few control
  // flops and clock gate enables in the packer, so no second entry is needed here.
  always_comb begin
    pair_ready = '1;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (bus_valid[p] && !partition_load_ready[p]) begin
        pair_ready[p/2] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_hit[pair] = in_partition[2:1] == 2'(pair);
    end
  end

  assign in_ready = (pair_ready & pair_hit) != '0;

  // one stage per pair of partitions, placed beside the pair
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : gen_pair
    logic pair_clk;
    logic [255:0] stored_bytes;
    logic [5:0] stored_count;
    logic [31:0] stored_bitmap;
    logic [8:0] stored_index;
    logic stored_flush;

    smb_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_ready[pair]),
      .test_enable (test_enable),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      stored_bytes <= in_bytes;
      stored_count <= in_count;
      stored_bitmap <= in_bitmap;
      stored_index <= in_index;
      stored_flush <= in_flush;
    end

    assign bus_bytes[pair] = stored_bytes;
    assign bus_count[pair] = stored_count;
    assign bus_bitmap[pair] = stored_bitmap;
    assign bus_index[pair] = stored_index;
    assign bus_flush[pair] = stored_flush;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (reset) begin
        bus_valid[p] <= 1'b0;
      end else if (pair_ready[p/2]) begin
        bus_valid[p] <= in_valid && in_partition == 3'(p);
      end
    end
  end

  assign empty = bus_valid == '0;

  // pending covers the packer, the pair stage and the partition without a gap
  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= '1;
    end else begin
      load_pending <= packer_busy | bus_valid | partition_load_pending | ~partition_ready;
    end
  end

endmodule
