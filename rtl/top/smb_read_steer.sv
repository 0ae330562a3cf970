module smb_read_steer #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic [NUM_PARTITIONS-1:0]        read_valid,
  input  logic [NUM_PARTITIONS-1:0]        partition_reset,
  input  logic [NUM_PARTITIONS-1:0]        partition_ready,
  input  logic [NUM_PARTITIONS-1:0]        partition_clear,
  input  logic                             mbist_active,
  output logic [NUM_PARTITIONS-1:0]        partition_read_valid,
  output logic [NUM_PARTITIONS-1:0][31:0]  read_count
);

  logic [NUM_PARTITIONS-1:0] accepted;
  logic [NUM_PARTITIONS-1:0] clear_started;

  // the partition ignores reads from the cycle after it sees a clear, one cycle before its ready falls
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_started <= '0;
    end else begin
      clear_started <= partition_clear;
    end
  end

  // no register here, the partition input register is the first stage of the read latency
  assign partition_read_valid = read_valid & partition_ready & ~partition_reset & ~clear_started
                                & {NUM_PARTITIONS{!mbist_active}};

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= '0;
    end else begin
      accepted <= partition_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (reset) begin
        read_count[p] <= '0;
      end else if (accepted[p]) begin
        read_count[p] <= read_count[p] + 32'd1;
      end
    end
  end

endmodule
