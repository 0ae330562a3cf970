module smb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic rst_n_sync;

  smb_sync #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // every release passes the synchronizer, in test mode too, so no TAP state chooses how a reset is released
  always_ff @(posedge clk) begin
    reset <= !rst_n_sync;
  end

endmodule
