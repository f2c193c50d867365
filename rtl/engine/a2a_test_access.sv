// Test access: TAP, 1687 network and the BIST sequencer
module a2a_test_access
  import a2a_pkg::*;
(
  input  logic                    tck,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,

  input  logic                    core_clk,
  input  logic                    rst_n,
  output logic [NUM_RANKS-1:0]    bist_start,
  input  logic [NUM_RANKS-1:0]    bist_done,
  input  logic [NUM_RANKS*12-1:0] bist_fail,

  output logic                    bist_running,
  output logic [NUM_RANKS-1:0]    bist_done_report,
  output logic [NUM_RANKS*12-1:0] bist_fail_report
);

  logic                 test_logic_reset;
  logic                 network_capture;
  logic                 network_shift;
  logic                 network_update;
  logic                 network_out;
  logic [NUM_RANKS-1:0] partition_start;
  logic                 start_all;

  a2a_tap_controller u_tap_controller (
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_logic_reset (test_logic_reset),
    .network_capture  (network_capture),
    .network_shift    (network_shift),
    .network_update   (network_update),
    .network_out      (network_out)
  );

  a2a_ijtag_network u_ijtag_network (
    .tck              (tck),
    .test_logic_reset (test_logic_reset),
    .capture          (network_capture),
    .shift            (network_shift),
    .update           (network_update),
    .tdi              (tdi),
    .network_out      (network_out),
    .partition_start  (partition_start),
    .start_all        (start_all),
    .bist_done        (bist_done_report),
    .bist_fail        (bist_fail_report)
  );

  a2a_bist_sequencer u_bist_sequencer (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .partition_start  (partition_start),
    .start_all        (start_all),
    .test_logic_reset (test_logic_reset),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .done_report      (bist_done_report),
    .fail_report      (bist_fail_report),
    .running_any      (bist_running)
  );

endmodule
