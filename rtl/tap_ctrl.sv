// IEEE 1149.1 TAP controller with a 4-bit instruction register.
// The state machine runs on tck and resets on trst_n or five tck cycles with tms high. TDO is
// launched on the falling edge of tck from the flop that drives the pad, and the pad is enabled
// only in Shift-IR and Shift-DR.
module tap_ctrl (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  input  logic       dr_tdo,
  output logic [3:0] instruction,
  output logic       capture_dr,
  output logic       shift_dr,
  output logic       update_dr,
  output logic       tdo,
  output logic       tdo_en
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction_shift;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= 4'b0001;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= 4'b0001;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign capture_dr = (state == CAPTURE_DR);
  assign shift_dr = (state == SHIFT_DR);
  assign update_dr = (state == UPDATE_DR);

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? instruction_shift[0] : dr_tdo;
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
