`timescale 1ns/1ps

// Scan shift through the six chains of the partition netlist
module partition_scan_tb;

  logic core_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;

  a2a_partition dut (
    .core_clk(core_clk),
    .rst_n(1'b0),
    .rank(3'd0),
    .spine_data('0),
    .spine_header('0),
    .spine_valid('0),
    .spine_pop(),
    .egress_valid(),
    .egress_data(),
    .egress_header(),
    .egress_error(),
    .egress_ready(1'b0),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .ecc_corrected(),
    .ecc_uncorrected(),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "scan_tables.svh"
  `include "scan_shift.svh"

  initial forever #(SHIFT_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    run_scan_shift(seed);
    $finish;
  end

endmodule
