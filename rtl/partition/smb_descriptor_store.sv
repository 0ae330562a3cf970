module smb_descriptor_store (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic [1:0]  free,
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

  logic [1:0] waiting;

  for (genvar k = 0; k < 2; k++) begin : gen_macro
    // two-entry write buffer
    logic        head_valid;
    logic        tail_valid;
    logic [54:0] head_entry;
    logic [54:0] tail_entry;
    logic        push_here;
    logic        pop;
    logic        read_here;

    assign read_here = request_valid && request_index[8] == 1'(k);
    assign push_here = push && push_index[8] == 1'(k);
    assign pop = head_valid && !read_here && !sweeping && !collar_select;
    assign free[k] = !tail_valid;
    assign waiting[k] = head_valid;

    always_ff @(posedge clk) begin
      if (!rst_n || discard) begin
        head_valid <= 1'b0;
        tail_valid <= 1'b0;
      end else begin
        if (pop) begin
          head_valid <= tail_valid || push_here;
          tail_valid <= tail_valid && push_here;
        end else if (push_here) begin
          head_valid <= 1'b1;
          tail_valid <= head_valid;
        end
      end
    end

    // the entries capture every offered block, even one that is dropped, so
    // the late overflow decision reaches only the valid bits
    logic offer_here;

    assign offer_here = offer && push_index[8] == 1'(k);

    always_ff @(posedge clk) begin
      if (pop) begin
        head_entry <= tail_valid ? tail_entry : {push_index[7:0], push_word};
      end else if (offer_here && !head_valid) begin
        head_entry <= {push_index[7:0], push_word};
      end
      if (offer_here && (pop ? tail_valid : head_valid)) begin
        tail_entry <= {push_index[7:0], push_word};
      end
    end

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
        write_data = {17'd0, head_entry[46:0]};
      end else if (sweeping && !collar_select) begin
        chip_enable = 1'b1;
        write_enable = 1'b1;
        address = sweep_address;
        write_data = 64'd0;
      end else begin
        chip_enable = pop;
        write_enable = 1'b1;
        address = head_entry[54:47];
        write_data = {17'd0, head_entry[46:0]};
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

  assign writes_waiting = |waiting;

endmodule
