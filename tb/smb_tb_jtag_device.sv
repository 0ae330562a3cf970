module smb_tb_jtag_device #(
  parameter logic [31:0] IDCODE = 32'h2A5C_3093
) (
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [4:0] IR_IDCODE = 5'b00010;

  tap_state_t state = TEST_LOGIC_RESET;
  logic [4:0] ir_shift;
  logic [4:0] instruction = IR_IDCODE;
  logic [31:0] id_shift;
  logic bypass_shift;

  always @(posedge tck) begin
    case (state)
      TEST_LOGIC_RESET: state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state <= tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state <= tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state <= tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state <= tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state <= tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state <= tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state <= tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state <= tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state <= tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state <= tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state <= tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state <= tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state <= tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state <= tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state <= TEST_LOGIC_RESET;
    endcase

    if (state == CAPTURE_IR) ir_shift <= 5'b00001;
    if (state == SHIFT_IR) ir_shift <= {tdi, ir_shift[4:1]};
    if (state == CAPTURE_DR) begin
      id_shift <= IDCODE;
      bypass_shift <= 1'b0;
    end
    if (state == SHIFT_DR) begin
      id_shift <= {tdi, id_shift[31:1]};
      bypass_shift <= tdi;
    end
  end

  always @(negedge tck) begin
    if (state == TEST_LOGIC_RESET) instruction <= IR_IDCODE;
    if (state == UPDATE_IR) instruction <= ir_shift;
    if (state == SHIFT_IR) tdo <= ir_shift[0];
    else if (state == SHIFT_DR) tdo <= (instruction == IR_IDCODE) ? id_shift[0] : bypass_shift;
    else tdo <= 1'b1;
  end

endmodule
