module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [63:0] wd_in,
  input              clk,
  input              ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  reg [63:0] mem [0:255];
  int id;
  logic [63:0] word;

  // power-up contents are random, as in silicon
  initial begin
    id = smb_tb_fault_pkg::register_macro();
    for (int i = 0; i < 256; i++) begin
      mem[i] = {$urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      word = mem[addr_in];
      if (smb_tb_fault_pkg::applies(id, 64, int'(addr_in))) begin
        word[smb_tb_fault_pkg::fault_bit] = smb_tb_fault_pkg::faulty_bit(word[smb_tb_fault_pkg::fault_bit]);
      end
      rd_out <= word;
      if (we_in) begin
        mem[addr_in] <= wd_in;

        // a descriptor has zero in bits 63:47, and an MBIST background is all ones or all zeros
        if (smb_tb_fault_pkg::check_writes && wd_in != '1 && wd_in[63:47] != '0) begin
          $error("descriptor write %h to address %0d has bits 63:47 set", wd_in, addr_in);
        end
      end
    end else begin
      // the output of a disabled macro is undefined, so it is scrambled to expose any use of it
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule
