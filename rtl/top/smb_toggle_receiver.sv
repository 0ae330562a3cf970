module smb_toggle_receiver #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             toggle,
  input  logic             sender_reset,
  input  logic [WIDTH-1:0] command,
  output logic [WIDTH-1:0] command_pulse,
  output logic             acknowledge
);

  logic toggle_sync;
  logic sender_reset_sync;
  logic [1:0] toggle_delay;
  logic toggle_previous;
  logic edge_seen;

  smb_sync #(
    .STAGES (2)
  ) u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  smb_sync #(
    .STAGES (2)
  ) u_sender_reset_sync (
    .clk (clk),
    .d   (sender_reset),
    .q   (sender_reset_sync)
  );

  // two extra flops on the toggle, so a sender reset that clears the toggle is always seen first
  always_ff @(posedge clk) begin
    toggle_delay <= {toggle_delay[0], toggle_sync};
    toggle_previous <= toggle_delay[1];
  end

  assign edge_seen = (toggle_delay[1] != toggle_previous) && !reset && !sender_reset_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_pulse <= '0;
    end else begin
      command_pulse <= edge_seen ? command : '0;
    end
  end

  assign acknowledge = toggle_previous;

endmodule
