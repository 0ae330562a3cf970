module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  reg [127:0] mem [0:255];
  int id;
  logic [127:0] word;

  // power-up contents are random, as in silicon
  initial begin
    id = smb_tb_fault_pkg::register_macro();
    for (int i = 0; i < 256; i++) begin
      mem[i] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      word = mem[addr_in];
      if (smb_tb_fault_pkg::applies(id, 128, int'(addr_in))) begin
        word[smb_tb_fault_pkg::fault_bit] = smb_tb_fault_pkg::faulty_bit(word[smb_tb_fault_pkg::fault_bit]);
      end
      rd_out <= word;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      // the output of a disabled macro is undefined, so it is scrambled to expose any use of it
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
