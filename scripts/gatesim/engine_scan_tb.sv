`timescale 1ns/1ps

// Scan shift through the eight top chains and the 48 partition chains of the engine netlist
module engine_scan_tb;

  `include "engine_dut.svh"
  `include "scan_tables.svh"
  `include "scan_shift.svh"

  // In scan_mode the cfg_clk and tck domains take core_clk, so those pins stay low
  initial forever #(SHIFT_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    run_scan_shift(seed);
    $finish;
  end

endmodule
