module smb_descriptor_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        discard,
  input  logic        sweep_start,
  input  logic        macro_block,
  output logic        sweeping,
  output logic        ready,

  input  logic        request_valid,
  input  logic [8:0]  request_index,
  output logic [63:0] read_word [2],

  input  logic        offer,
  input  logic        push,
  input  logic [8:0]  push_index,
  input  logic [46:0] push_word,
  output logic        free,
  output logic        writes_waiting,

  input  logic        mbist_select,
  input  logic        mbist_valid,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_data,
  input  logic        mbist_fail_clear,
  output logic [1:0]  mbist_fail
);

  // collar command, second register stage
  logic       collar_select;
  logic       collar_valid;
  logic       collar_write;
  logic [7:0] collar_address;
  logic       collar_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_select <= 1'b0;
      collar_valid <= 1'b0;
    end else begin
      collar_select <= mbist_select;
      collar_valid <= mbist_valid;
    end
  end

  always_ff @(posedge clk) begin
    collar_write <= mbist_write;
    collar_address <= mbist_address;
    collar_data <= mbist_data;
  end

  // zero descriptor sweep
  logic [7:0] sweep_address;
  logic       sweep_step;

  assign sweep_step = sweeping && !request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      sweeping <= 1'b1;
      sweep_address <= 8'd0;
      ready <= 1'b0;
    end else if (sweep_step) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hff) begin
        sweeping <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // compare stage
  logic       compare_valid;
  logic       compare_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= collar_select && collar_valid && !collar_write;
    end
  end

  always_ff @(posedge clk) begin
    compare_data <= collar_data;
  end

  // write buffer, one entry for both macros
  logic        entry_valid;
  logic        entry_clk;
  logic [8:0]  entry_index;
  logic [46:0] entry_word;
  logic        entry_blocked;
  logic        pop;

  assign entry_blocked = request_valid && request_index[8] == entry_index[8];
  assign pop = entry_valid && !entry_blocked && !sweeping && !collar_select;
  assign free = !entry_valid || pop;
  assign writes_waiting = entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= push || !free;
    end
  end

  // the entry captures every offered block, even one that is dropped, so the
  // late overflow decision reaches only the valid bit
  smb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (offer),
    .test_enable (scan_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_index <= push_index;
    entry_word <= push_word;
  end

  for (genvar k = 0; k < 2; k++) begin : gen_macro
    logic read_here;

    assign read_here = request_valid && request_index[8] == 1'(k);

    // macro inputs
    logic        chip_enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [63:0] write_data;

    // the collar takes the macro only for its own operations, because a read
    // presented as the select falls reaches the macro while the registered
    // select is still high
    always_comb begin
      if (collar_select && collar_valid) begin
        chip_enable = 1'b1;
        write_enable = collar_write;
        address = collar_address;
        write_data = {64{collar_data}};
      end else if (read_here) begin
        chip_enable = 1'b1;
        write_enable = 1'b0;
        address = request_index[7:0];
        write_data = {17'd0, entry_word};
      end else if (sweeping && !collar_select) begin
        chip_enable = 1'b1;
        write_enable = 1'b1;
        address = sweep_address;
        write_data = 64'd0;
      end else begin
        chip_enable = pop && entry_index[8] == 1'(k);
        write_enable = 1'b1;
        address = entry_index[7:0];
        write_data = {17'd0, entry_word};
      end
    end

    smb_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable && !macro_block),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_word[k])
    );

    // sticky compare
    logic mismatch;

    assign mismatch = compare_data ? !(&read_word[k]) : (|read_word[k]);

    always_ff @(posedge clk) begin
      if (!rst_n || mbist_fail_clear) begin
        mbist_fail[k] <= 1'b0;
      end else if (compare_valid && mismatch) begin
        mbist_fail[k] <= 1'b1;
      end
    end
  end

endmodule
