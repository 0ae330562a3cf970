module smb_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset on the stages, so a reset of either side never makes an edge
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
