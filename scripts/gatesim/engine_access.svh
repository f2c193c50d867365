// TAP and register port drivers for the engine benches

localparam real CORE_PERIOD_NS = 0.714;
localparam real CFG_PERIOD_NS = 4.0;
localparam real TCK_PERIOD_NS = 20.0;

localparam logic [3:0] IR_CAPTURE = 4'b0101;
localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_IJTAG = 4'b1000;
localparam logic [31:0] IDCODE = 32'h0a2a_0001;
localparam logic [11:0] ADDRESS_ID = 12'h000;
localparam logic [31:0] ID_VALUE = 32'ha2a0_0100;
localparam int TAP_RESET_EDGES = 5;
localparam int MAX_SCAN_BITS = 160;

typedef enum int {
  TAP_RESET, TAP_IDLE,
  SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
  SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
} tap_state_t;

tap_state_t tap_state = TAP_RESET;
int errors = 0;

task automatic fail(string message);
  errors++;
  $display("ERROR at %0.1f ns: %s", $realtime, message);
endtask

// Clocks with the phase offsets of the testbench
task automatic start_clocks(real core_period_ns);
  fork
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    begin
      #1.3;
      forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
    end
    begin
      #3.1;
      forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
    end
  join_none
endtask

function automatic tap_state_t tap_next(tap_state_t state, bit mode);
  case (state)
    TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
    TAP_IDLE: return mode ? SELECT_DR : TAP_IDLE;
    SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
    CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
    SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
    EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
    PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
    EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
    UPDATE_DR: return mode ? SELECT_DR : TAP_IDLE;
    SELECT_IR: return mode ? TAP_RESET : CAPTURE_IR;
    CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
    SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
    EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
    PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
    EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
    default: return mode ? SELECT_DR : TAP_IDLE;
  endcase
endfunction

// tms and tdi change on the falling edge of tck, tdo is sampled just before the rising edge
task automatic tap_step(input bit mode, input bit data_in, output logic data_out);
  @(negedge tck);
  tms = mode;
  tdi = data_in;
  #(TCK_PERIOD_NS / 2.0 - 1.0);
  data_out = tdo;
  @(posedge tck);
  tap_state = tap_next(tap_state, mode);
endtask

task automatic tap_move(input bit mode);
  logic ignored;
  tap_step(mode, 1'b0, ignored);
endtask

task automatic tap_reset();
  repeat (TAP_RESET_EDGES) tap_move(1'b1);
endtask

// From Run-Test/Idle, Update-xR or Test-Logic-Reset to Shift-IR or Shift-DR
task automatic tap_goto_shift(input bit instruction);
  if (tap_state == TAP_RESET) tap_move(1'b0);
  if (!(tap_state inside {TAP_IDLE, UPDATE_DR, UPDATE_IR})) begin
    fail($sformatf("TAP driver: no path to a shift state from %s", tap_state.name()));
    return;
  end
  tap_move(1'b1);
  if (instruction) tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
endtask

// Shift length bits, then through Update-xR to Run-Test/Idle
task automatic tap_shift(input logic [MAX_SCAN_BITS-1:0] data_in, input int length,
                         output logic [MAX_SCAN_BITS-1:0] data_out);
  logic bit_out;
  data_out = '0;
  for (int index = 0; index < length; index++) begin
    tap_step(index == length - 1, data_in[index], bit_out);
    data_out[index] = bit_out;
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

task automatic load_instruction(input logic [3:0] instruction);
  logic [MAX_SCAN_BITS-1:0] data_out;
  tap_goto_shift(1'b1);
  tap_shift(MAX_SCAN_BITS'(instruction), 4, data_out);
  if (data_out[3:0] !== IR_CAPTURE) fail($sformatf("IR capture %b, expected %b", data_out[3:0], IR_CAPTURE));
endtask

task automatic scan_dr(input logic [MAX_SCAN_BITS-1:0] data_in, input int length,
                       output logic [MAX_SCAN_BITS-1:0] data_out);
  tap_goto_shift(1'b0);
  tap_shift(data_in, length, data_out);
endtask

// One register read: request for a cfg cycle, then wait for the one-cycle acknowledge
task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
  bit acked = 1'b0;
  @(negedge cfg_clk);
  reg_req = 1'b1;
  reg_write = 1'b0;
  reg_addr = address;
  @(negedge cfg_clk);
  reg_req = 1'b0;
  value = 'x;
  for (int waited = 0; waited < 64 && !acked; waited++) begin
    if (reg_ack === 1'b1) begin
      acked = 1'b1;
      value = reg_rdata;
    end else begin
      @(negedge cfg_clk);
    end
  end
  if (!acked) fail($sformatf("read of register %h not acknowledged", address));
endtask
