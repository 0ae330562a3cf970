module smb_status_snapshot #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             test_enable,
  input  logic [NUM_PARTITIONS-1:0]        core_ready,
  input  logic [NUM_PARTITIONS-1:0]        core_overflow,
  input  logic [NUM_PARTITIONS-1:0]        core_load_pending,
  input  logic [NUM_PARTITIONS-1:0][15:0]  core_parity_count,
  input  logic [NUM_PARTITIONS-1:0][15:0]  core_dropped_count,
  input  logic [NUM_PARTITIONS-1:0][31:0]  core_read_count,
  input  logic [NUM_PARTITIONS-1:0][14:0]  core_write_pointer,
  input  logic [15:0]                      core_dropped_partition,
  input  logic                             core_mbist_active,
  input  logic                             core_mbist_done,
  input  logic                             core_mbist_fail,

  input  logic                             ring_clk,
  input  logic                             ring_reset,
  output logic [NUM_PARTITIONS-1:0]        ready,
  output logic [NUM_PARTITIONS-1:0]        overflow,
  output logic [NUM_PARTITIONS-1:0]        load_pending,
  output logic [NUM_PARTITIONS-1:0][15:0]  parity_count,
  output logic [NUM_PARTITIONS-1:0][15:0]  dropped_count,
  output logic [NUM_PARTITIONS-1:0][31:0]  read_count,
  output logic [NUM_PARTITIONS-1:0][14:0]  write_pointer,
  output logic [15:0]                      dropped_partition,
  output logic                             mbist_active,
  output logic                             mbist_done,
  output logic                             mbist_fail
);

  localparam int Width = NUM_PARTITIONS * 82 + 19;

  logic [Width-1:0] status;
  logic [Width-1:0] holding;
  logic [Width-1:0] shadow;
  logic request;
  logic request_sync;
  logic capture;
  logic acknowledge;
  logic acknowledge_sync;

  assign status = {core_ready, core_overflow, core_load_pending, core_parity_count, core_dropped_count,
                   core_read_count, core_write_pointer, core_dropped_partition,
                   core_mbist_active, core_mbist_done, core_mbist_fail};

  // core side, capture once per request and hold until it falls
  smb_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // the capture strobe is a register, so reset and the request do not reach the wide enable directly
  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      capture <= request_sync && !acknowledge && !capture;
      acknowledge <= request_sync && (acknowledge || capture);
    end
  end

  // the holding register has its own clock gate, because a plain enable from one flop to every
  // holding bit does not close at 1.0 GHz across the strip
  logic holding_clk;

  smb_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= status;
  end

  // ring side, copy on the synchronized acknowledge and ask again as soon as it falls
  smb_sync #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      shadow <= '0;
    end else if (request && acknowledge_sync) begin
      shadow <= holding;
    end
  end

  assign {ready, overflow, load_pending, parity_count, dropped_count,
          read_count, write_pointer, dropped_partition,
          mbist_active, mbist_done, mbist_fail} = shadow;

endmodule
