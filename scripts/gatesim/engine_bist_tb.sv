`timescale 1ns/1ps

// March BIST of all 96 macros of the engine netlist, started and read from the TAP
module engine_bist_tb;

  `include "engine_dut.svh"
  `include "engine_access.svh"

  localparam int PARTITIONS = 8;
  localparam int MACROS_PER_PARTITION = 12;
  localparam int SEQ_BITS = 4;
  localparam int PARTITION_REGISTER_BITS = 14;
  localparam int NETWORK_CLOSED_BITS = SEQ_BITS + PARTITIONS;
  localparam int NETWORK_OPEN_BITS = SEQ_BITS + PARTITIONS * (1 + PARTITION_REGISTER_BITS);
  localparam int POLLS = 40;
  localparam logic [11:0] ADDRESS_BIST_RESULT = 12'h100;
  localparam int BIST_RESULT_DONE = 16;

  typedef struct {
    logic start_all;
    logic done_all;
    logic pass_all;
    logic zero;
    logic start [PARTITIONS];
    logic done [PARTITIONS];
    logic [MACROS_PER_PARTITION-1:0] fail [PARTITIONS];
  } network_capture_t;

  // One pass through the 1687 network with every SIB open: SEQ nearest tdo,
  // then for partition 7 down to 0 its SIB bit and its register
  task automatic network_scan(input logic start_all, output network_capture_t capture);
    logic [MAX_SCAN_BITS-1:0] data_in;
    logic [MAX_SCAN_BITS-1:0] data_out;
    int position;
    data_in = '0;
    data_in[0] = start_all;
    position = SEQ_BITS;
    for (int partition = PARTITIONS - 1; partition >= 0; partition--) begin
      data_in[position] = 1'b1;
      position += 1 + PARTITION_REGISTER_BITS;
    end
    scan_dr(data_in, NETWORK_OPEN_BITS, data_out);
    capture.start_all = data_out[0];
    capture.done_all = data_out[1];
    capture.pass_all = data_out[2];
    capture.zero = data_out[3];
    position = SEQ_BITS;
    for (int partition = PARTITIONS - 1; partition >= 0; partition--) begin
      capture.start[partition] = data_out[position + 1];
      capture.done[partition] = data_out[position + 2];
      capture.fail[partition] = data_out[position + 3 +: MACROS_PER_PARTITION];
      position += 1 + PARTITION_REGISTER_BITS;
    end
  endtask

  function automatic string macro_name(int macro);
    string kinds [3] = '{"data low", "data high", "check"};
    return $sformatf("bank %0d %s", macro / 3, kinds[macro % 3]);
  endfunction

  initial begin
    logic [MAX_SCAN_BITS-1:0] data_out;
    logic [31:0] value;
    network_capture_t capture;
    int unsigned seed = 1;
    int polls;
    int failed_macros;
    realtime start_time;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_clocks(CORE_PERIOD_NS);

    // The TAP reaches Test-Logic-Reset inside the core reset and stays there
    // past its release, so the core sees the TAP reset and arms BIST. With
    // the core released first, the unknown TAP state would reach the BIST
    // sequencer in a four-state run.
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tms = 1'b1;
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    tap_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) tap_move(1'b1);
    tap_move(1'b0);

    // Open every SIB, then set start_all
    load_instruction(IR_IJTAG);
    scan_dr(MAX_SCAN_BITS'({{PARTITIONS{1'b1}}, {SEQ_BITS{1'b0}}}), NETWORK_CLOSED_BITS, data_out);
    network_scan(1'b0, capture);
    if (capture.done_all !== 1'b0 || capture.zero !== 1'b0) fail($sformatf("SEQ before BIST: done %b, zero %b", capture.done_all, capture.zero));
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (capture.done[partition] !== 1'b0) fail($sformatf("partition %0d done before BIST", partition));
    end
    start_time = $realtime;
    network_scan(1'b1, capture);
    $display("start_all set at %0.1f ns", $realtime);

    // Poll done_all from the TAP, keeping start_all set
    polls = 0;
    do begin
      repeat (20) tap_move(1'b0);
      network_scan(1'b1, capture);
      polls++;
    end while (capture.done_all !== 1'b1 && polls < POLLS);
    $display("done_all after %0d polls, %0.1f us after start_all (%0d core cycles)", polls,
             ($realtime - start_time) / 1000.0, $rtoi(($realtime - start_time) / CORE_PERIOD_NS));
    if (capture.done_all !== 1'b1) fail($sformatf("BIST not done after %0d polls", POLLS));

    // Results from the 1687 network, and the same over the register port
    network_scan(1'b0, capture);
    if (capture.start_all !== 1'b1 || capture.done_all !== 1'b1 || capture.pass_all !== 1'b1) begin
      fail($sformatf("SEQ after BIST: start_all %b, done_all %b, pass_all %b", capture.start_all, capture.done_all, capture.pass_all));
    end
    failed_macros = 0;
    $display("%-10s %-5s %-14s %-12s  %s", "partition", "done", "fail (TAP)", "BIST_RESULT", "result");
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      reg_read(ADDRESS_BIST_RESULT + 12'(4 * partition), value);
      for (int macro = 0; macro < MACROS_PER_PARTITION; macro++) begin
        if (capture.fail[partition][macro] !== 1'b0) begin
          failed_macros++;
          fail($sformatf("partition %0d macro %0d (%s) failed", partition, macro, macro_name(macro)));
        end
      end
      if (capture.done[partition] !== 1'b1) fail($sformatf("partition %0d not done", partition));
      if (value !== ((32'h1 << BIST_RESULT_DONE) | 32'(capture.fail[partition]))) begin
        fail($sformatf("partition %0d: BIST_RESULT %h disagrees with the TAP", partition, value));
      end
      $display("%-10d %-5s %-14s %-12s  %s", partition, $sformatf("%b", capture.done[partition]),
               $sformatf("%b", capture.fail[partition]), $sformatf("%h", value),
               capture.done[partition] === 1'b1 && capture.fail[partition] === '0 ? "pass" : "FAIL");
    end

    if (errors == 0) begin
      $display("BIST PASS: %0d macros in %0d partitions done and passed", PARTITIONS * MACROS_PER_PARTITION, PARTITIONS);
    end else begin
      $error("BIST FAIL: %0d macros failed, %0d errors", failed_macros, errors);
    end
    $finish;
  end

endmodule
