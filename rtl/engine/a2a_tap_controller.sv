// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the IJTAG access instruction
//
// The state machine, instruction register and the IDCODE and BYPASS data
// registers run on tck. With IJTAG selected, capture, shift and update go to
// the 1687 network and its serial output is taken to tdo. There is no TRST,
// so the TAP leaves its power-up state only through Test-Logic-Reset.
module a2a_tap_controller (
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  output logic test_logic_reset,
  output logic network_capture,
  output logic network_shift,
  output logic network_update,
  input  logic network_out
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] IJTAG = 4'b1000;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A2A_0001;

  // State machine
  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] tms_history;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = state;
    endcase

    // Five TMS-high edges reach Test-Logic-Reset from any state anyway.
    // Forcing it from the TMS history lets a four-state simulation leave an
    // unknown power-up state the same way the hardware does.
    if (&tms_history && tms) begin
      state_next = TEST_LOGIC_RESET;
    end
  end

  always_ff @(posedge tck) begin
    state <= state_next;
    tms_history <= {tms_history[2:0], tms};
    test_logic_reset <= state_next == TEST_LOGIC_RESET;
  end

  // Instruction register
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (test_logic_reset) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Data registers
  logic        idcode_selected;
  logic        ijtag_selected;
  logic [31:0] idcode_shift;
  logic        bypass_bit;

  assign idcode_selected = instruction == IDCODE;
  assign ijtag_selected = instruction == IJTAG;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      bypass_bit <= 1'b0;
    end else if (state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      bypass_bit <= tdi;
    end
  end

  assign network_capture = ijtag_selected && state == CAPTURE_DR;
  assign network_shift = ijtag_selected && state == SHIFT_DR;
  assign network_update = ijtag_selected && state == UPDATE_DR;

  // Test data out
  logic serial_out;

  always_comb begin
    if (state == SHIFT_IR) begin
      serial_out = instruction_shift[0];
    end else if (idcode_selected) begin
      serial_out = idcode_shift[0];
    end else if (ijtag_selected) begin
      serial_out = network_out;
    end else begin
      serial_out = bypass_bit;
    end
  end

  always_ff @(negedge tck) begin
    tdo <= (state == SHIFT_IR || state == SHIFT_DR) && serial_out;
  end

endmodule
