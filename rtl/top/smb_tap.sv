module smb_tap #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                            tck,
  input  logic                            rst_n,
  input  logic                            tms,
  input  logic                            tdi,
  output logic                            tdo,

  output logic                            test_mode,
  output logic                            mbist_start_toggle,
  output logic                            logic_reset,
  input  logic                            mbist_done,
  input  logic                            mbist_pass,
  input  logic [NUM_PARTITIONS-1:0][5:0]  mbist_fail
);

  typedef enum logic [3:0] {
    TestLogicReset,
    RunTestIdle,
    SelectDrScan,
    CaptureDr,
    ShiftDr,
    Exit1Dr,
    PauseDr,
    Exit2Dr,
    UpdateDr,
    SelectIrScan,
    CaptureIr,
    ShiftIr,
    Exit1Ir,
    PauseIr,
    Exit2Ir,
    UpdateIr
  } tap_state_t;

  localparam logic [3:0] Idcode = 4'b0001;
  localparam logic [3:0] MbistCtrl = 4'b1000;
  localparam logic [3:0] MbistStatus = 4'b1001;
  localparam logic [3:0] ScanSetup = 4'b1010;
  localparam logic [31:0] IdcodeValue = 32'h15B0D001;
  localparam int StatusLength = 50;

  // Synthesis keeps this encoding. Recoded as one-hot, this register without a reset has no partner in the
  // RTL comparison, and every TAP register that decodes it is then reported as different.
  (* fsm_encoding = "none" *)
  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] tms_history;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [StatusLength-1:0] data_shift;
  logic [StatusLength-1:0] status_capture;
  logic done_sync;
  logic [2:0] reset_edges;
  logic core_access;
  logic start_pending;
  logic commit_state;

  // state machine
  always_comb begin
    case (state)
      TestLogicReset: state_next = tap_state_t'(tms ? TestLogicReset : RunTestIdle);
      RunTestIdle:    state_next = tap_state_t'(tms ? SelectDrScan : RunTestIdle);
      SelectDrScan:   state_next = tap_state_t'(tms ? SelectIrScan : CaptureDr);
      CaptureDr:      state_next = tap_state_t'(tms ? Exit1Dr : ShiftDr);
      ShiftDr:        state_next = tap_state_t'(tms ? Exit1Dr : ShiftDr);
      Exit1Dr:        state_next = tap_state_t'(tms ? UpdateDr : PauseDr);
      PauseDr:        state_next = tap_state_t'(tms ? Exit2Dr : PauseDr);
      Exit2Dr:        state_next = tap_state_t'(tms ? UpdateDr : ShiftDr);
      UpdateDr:       state_next = tap_state_t'(tms ? SelectDrScan : RunTestIdle);
      SelectIrScan:   state_next = tap_state_t'(tms ? TestLogicReset : CaptureIr);
      CaptureIr:      state_next = tap_state_t'(tms ? Exit1Ir : ShiftIr);
      ShiftIr:        state_next = tap_state_t'(tms ? Exit1Ir : ShiftIr);
      Exit1Ir:        state_next = tap_state_t'(tms ? UpdateIr : PauseIr);
      PauseIr:        state_next = tap_state_t'(tms ? Exit2Ir : PauseIr);
      Exit2Ir:        state_next = tap_state_t'(tms ? UpdateIr : ShiftIr);
      UpdateIr:       state_next = tap_state_t'(tms ? SelectDrScan : RunTestIdle);
      default:        state_next = TestLogicReset;
    endcase
  end

  // Five rising edges with tms high reach Test-Logic-Reset from any state. The history register states
  // that directly, so a four-state simulation that starts from an unknown state settles too.
  always_ff @(posedge tck) begin
    tms_history <= {tms_history[2:0], tms};
  end

  always_ff @(posedge tck) begin
    if (tms && tms_history == 4'b1111) begin
      state <= TestLogicReset;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CaptureIr) begin
      instruction_shift <= 4'b0101;
    end else if (state == ShiftIr) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck) begin
    if (state == TestLogicReset) begin
      instruction <= Idcode;
    end else if (state == UpdateIr) begin
      instruction <= instruction_shift;
    end
  end

  // done qualifies the pass and fail bits, which the sequencer changes only as done rises
  smb_sync #(
    .STAGES (2)
  ) u_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  always_comb begin
    status_capture = '0;
    status_capture[0] = done_sync;
    status_capture[1] = done_sync && mbist_pass;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      status_capture[2 + 6*p +: 6] = done_sync ? mbist_fail[p] : 6'd0;
    end
  end

  // data registers share one shift register, tdi enters at the selected length
  always_ff @(posedge tck) begin
    if (state == CaptureDr) begin
      case (instruction)
        Idcode:      data_shift <= {{(StatusLength-32){1'b0}}, IdcodeValue};
        MbistStatus: data_shift <= status_capture;
        ScanSetup:   data_shift <= {{(StatusLength-1){1'b0}}, test_mode};
        default:     data_shift <= '0;
      endcase
    end else if (state == ShiftDr) begin
      data_shift <= {1'b0, data_shift[StatusLength-1:1]};
      case (instruction)
        Idcode:      data_shift[31] <= tdi;
        MbistStatus: data_shift[StatusLength-1] <= tdi;
        default:     data_shift[0] <= tdi;
      endcase
    end
  end

  // core access
  // The TAP has no power-up state, so rst_n clears every TAP register that acts on the core at once, with
  // tck idle too. The access comes back at the fifth consecutive rising tck edge with tms high after rst_n
  // has risen, counted by registers that rst_n clears, so the flag stays known in a four-state
  // simulation that starts from an unknown TAP state. A TMS reset made while rst_n is low gives no access.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      reset_edges <= '0;
    end else if (!tms) begin
      reset_edges <= '0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      core_access <= 1'b0;
    end else if (tms && reset_edges == 3'd4) begin
      core_access <= 1'b1;
    end
  end

  assign commit_state = state == RunTestIdle || state == CaptureDr || state == CaptureIr;

  // update and reset act on falling tck
  // An MBIST start waits in start_pending until the TAP goes on from Update-DR to Run-Test/Idle or a
  // capture state. A TMS reset passes Update-DR on its way from a DR state and goes on to
  // Test-Logic-Reset, which drops the start.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      test_mode <= 1'b0;
    end else if (state == TestLogicReset) begin
      test_mode <= 1'b0;
    end else if (state == UpdateDr && instruction == ScanSetup && core_access) begin
      test_mode <= data_shift[0];
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (state == TestLogicReset || commit_state) begin
      start_pending <= 1'b0;
    end else if (state == UpdateDr && instruction == MbistCtrl && data_shift[0] && core_access) begin
      start_pending <= 1'b1;
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start_toggle <= 1'b0;
    end else if (state == TestLogicReset) begin
      mbist_start_toggle <= 1'b0;
    end else if (commit_state && start_pending) begin
      mbist_start_toggle <= !mbist_start_toggle;
    end
  end

  // the core sees the TAP in reset until a TMS reset has given the access back
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      logic_reset <= 1'b1;
    end else begin
      logic_reset <= state == TestLogicReset || !core_access;
    end
  end

  always_ff @(negedge tck) begin
    if (state == ShiftIr) begin
      tdo <= instruction_shift[0];
    end else if (state == ShiftDr) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b1;
    end
  end

endmodule
