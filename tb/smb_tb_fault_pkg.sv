package smb_tb_fault_pkg;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_FLIP = 1;
  localparam int FAULT_STUCK_0 = 2;
  localparam int FAULT_STUCK_1 = 3;

  int macro_count = 0;

  // a target of -1 selects every macro of the given width, and a width of 0 every macro
  int fault_kind = FAULT_NONE;
  int fault_macro = -1;
  int fault_width = 64;
  int fault_address = 0;
  int fault_bit = 0;

  // set by the bench once the core reset has acted
  bit check_writes = 0;

  function automatic int register_macro();
    macro_count = macro_count + 1;
    return macro_count - 1;
  endfunction

  function automatic bit applies(int id, int width, int address);
    if (fault_kind == FAULT_NONE) return 0;
    if (address != fault_address) return 0;
    if (fault_macro >= 0) return id == fault_macro;
    return fault_width == 0 || width == fault_width;
  endfunction

  function automatic bit faulty_bit(bit stored);
    case (fault_kind)
      FAULT_FLIP: return ~stored;
      FAULT_STUCK_0: return 1'b0;
      FAULT_STUCK_1: return 1'b1;
      default: return stored;
    endcase
  endfunction

endpackage
