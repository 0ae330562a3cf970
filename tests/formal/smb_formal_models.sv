// the macros are black boxes, whose outputs take any value in every cycle
(* blackbox *)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

module BUFx2_ASAP7_75t_R (
  output wire Y,
  input  wire A
);
  assign Y = A;
endmodule

// latch and AND, the form that formalff -declockgate turns into a clock enable
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
