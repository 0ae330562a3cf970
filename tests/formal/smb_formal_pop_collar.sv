module smb_formal_pop_collar (
  input logic entry_valid,
  input logic collar_select
);
  always_comb assert (!(entry_valid && collar_select));
endmodule

bind smb_descriptor_store smb_formal_pop_collar u_pop_collar (
  .entry_valid   (entry_valid),
  .collar_select (collar_select)
);
