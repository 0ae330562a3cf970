module smb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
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

  // the tester drives reset straight through in test mode
  always_ff @(posedge clk) begin
    reset <= test_mode ? !rst_n : !rst_n_sync;
  end

endmodule
