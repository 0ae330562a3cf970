module smb_formal_sweep_collar (
  input logic        clk,
  input logic        pair_reset,

  input logic [2:0]  state,
  input logic [2:0]  element,
  input logic [7:0]  sequence_address,
  input logic        select,
  input logic        active,
  input logic        request_valid,
  input logic        ready,

  input logic        sweeping,
  input logic [7:0]  sweep_address,
  input logic        collar_select,
  input logic        collar_valid,
  input logic        read_here,
  input logic        macro_block,

  input logic        chip_enable,
  input logic        write_enable,
  input logic [7:0]  address,
  input logic [63:0] write_data
);

  localparam logic [2:0] Idle = 3'd0;
  localparam logic [2:0] Clear = 3'd2;
  localparam logic [2:0] Run = 3'd3;
  localparam logic [2:0] Tail = 3'd4;

  // one word of descriptor macro 1 is tracked, at an address taken in the first cycle and held.
  // the word is stale once a sweep write under the collar's select, in a cycle without a collar
  // operation, has put zero over it while it was not known to be zero.
  // address_source is undriven, so it is free once the design is flattened.
  logic [7:0] address_source;

  logic       started;
  logic [7:0] address_held;
  logic [7:0] tracked;
  logic       macro_enable;
  logic       sweep_under_select;
  logic       zero_known;
  logic       stale;

  assign tracked = started ? address_held : address_source;
  assign macro_enable = chip_enable && !macro_block;
  assign sweep_under_select = sweeping && collar_select && !collar_valid && !read_here && !macro_block;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    address_held <= tracked;
    if (macro_enable && write_enable && address == tracked) begin
      zero_known <= write_data == '0;
      stale <= 1'b0;
    end else if (sweep_under_select && sweep_address == tracked && !zero_known) begin
      stale <= 1'b1;
    end
  end

  // no read finds a stale word
  always_comb assert (!(stale && macro_enable && !write_enable && address == tracked));

  // invariants tying the word to the MBIST sequence, needed for the induction to close.
  // an operation issued in cycle t reaches the macro in cycle t + 3, through the command, west and
  // collar registers. addresses are compared in 9 bits so that nothing wraps.
  logic [8:0] own;
  logic [8:0] down;

  assign own = {1'b0, tracked};
  assign down = {1'b0, ~sequence_address};

  logic running;
  logic first_writes;
  logic last_writes;
  logic last_reads;

  assign running = select && state == Run;
  // element 0 writes every word before element 1 reads any, and its writes of words 253 to 255
  // are still on their way while element 1 starts
  assign first_writes = select && (state == Clear || (state == Run && element == 3'd0 && {1'b0, sequence_address} <= own + 9'd3)
                                   || (state == Run && element == 3'd1 && sequence_address <= 8'd1 && tracked >= 8'd253));
  // element 4 writes zero over the words above the one it has reached, less those on their way,
  // and element 5 only reads, while the writes of words 0 and 1 arrive
  assign last_writes = running && element == 3'd4 && own >= down + 9'd3;
  assign last_reads = running && element == 3'd5 && (sequence_address >= 8'd3 || tracked >= 8'd2);

  always_comb assert (!stale || pair_reset || first_writes || (sweeping && !select && !collar_select && sweep_address <= tracked));
  always_comb assert (!(last_writes || last_reads || (select && state == Tail)) || zero_known);
  always_comb assert (!(collar_select && !select && !pair_reset) || zero_known);

  // no read reaches a descriptor macro during the sweep or under the select
  always_comb assert (!sweeping || (!ready && !request_valid));
  always_comb assert (!select || (active && !request_valid && (state == Clear || state == Run || state == Tail)));
  always_comb assert (state == Idle || active);

endmodule

bind smb_formal_env smb_formal_sweep_collar u_sweep_collar (
  .clk              (clk),
  .pair_reset       (pair_reset),
  .state            (u_mbist_sequencer.state),
  .element          (u_mbist_sequencer.element),
  .sequence_address (u_mbist_sequencer.address),
  .select           (u_mbist_sequencer.select),
  .active           (u_mbist_sequencer.active),
  .request_valid    (u_partition.request_valid),
  .ready            (u_partition.u_descriptor_store.ready),
  .sweeping         (u_partition.u_descriptor_store.sweeping),
  .sweep_address    (u_partition.u_descriptor_store.sweep_address),
  .collar_select    (u_partition.u_descriptor_store.collar_select),
  .collar_valid     (u_partition.u_descriptor_store.collar_valid),
  .read_here        (u_partition.u_descriptor_store.gen_macro[1].read_here),
  .macro_block      (u_partition.u_descriptor_store.macro_block),
  .chip_enable      (u_partition.u_descriptor_store.gen_macro[1].chip_enable),
  .write_enable     (u_partition.u_descriptor_store.gen_macro[1].write_enable),
  .address          (u_partition.u_descriptor_store.gen_macro[1].address),
  .write_data       (u_partition.u_descriptor_store.gen_macro[1].write_data)
);
