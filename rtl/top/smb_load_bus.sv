module smb_load_bus #(
  parameter int NUM_PARTITIONS = 8,
  parameter int NUM_PAIRS      = (NUM_PARTITIONS + 1) / 2
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          in_valid,
  input  logic [NUM_PARTITIONS-1:0]     in_target,
  input  logic [255:0]                  in_bytes,
  input  logic [5:0]                    in_count,
  input  logic [31:0]                   in_bitmap,
  input  logic [8:0]                    in_index,
  input  logic                          in_flush,
  input  logic [NUM_PARTITIONS-1:0]     packer_busy,
  output logic [NUM_PARTITIONS-1:0]     target_ready,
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

  // one register per pair of partitions, placed beside the pair
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      bus_bytes[pair] <= in_bytes;
      bus_count[pair] <= in_count;
      bus_bitmap[pair] <= in_bitmap;
      bus_index[pair] <= in_index;
      bus_flush[pair] <= in_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= in_target & {NUM_PARTITIONS{in_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      target_ready <= '0;
    end else begin
      target_ready <= partition_load_ready;
    end
  end

  assign empty = bus_valid == '0;

  // pending covers the packer, the bus register and the partition without a gap
  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= '1;
    end else begin
      load_pending <= packer_busy | bus_valid | partition_load_pending | ~partition_ready;
    end
  end

endmodule
