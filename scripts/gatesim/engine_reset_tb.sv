`timescale 1ns/1ps

// No control output of the engine netlist is unknown after its resets, with
// traffic on every link
module engine_reset_tb;

  `include "engine_dut.svh"
  `include "engine_access.svh"

  // Minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int READY_LOW_CYCLES = 150;
  localparam int TRAFFIC_TIMEOUT_CYCLES = 30000;

  // Three collectives from every source, in rotating order
  localparam int MESSAGES = 3;
  localparam int BEATS_PER_LINK = MESSAGES * 64;

  // Every output but the wide data buses (egress data and header, and scan_out,
  // which holds unloaded scan data); reg_rdata is included because it reads 0
  // between acknowledgements
  localparam int OUTPUTS = 8 * 3 + 3;
  string output_name [OUTPUTS];
  realtime check_from [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime known_since [OUTPUTS];

  function automatic logic [31:0] output_value(int index);
    if (index < 8) return 32'(ingress_credit[index]);
    if (index < 16) return 32'(egress_valid[index - 8]);
    if (index < 24) return 32'(egress_error[index - 16]);
    if (index == 24) return 32'(reg_ack);
    if (index == 25) return reg_rdata;
    return 32'(tdo);
  endfunction

  realtime core_release = -1;
  realtime cfg_release = -1;
  realtime tap_reset_done = -1;
  bit checking = 1'b0;

  initial begin
    for (int link = 0; link < 8; link++) begin
      output_name[link] = $sformatf("ingress%0d_credit", link);
      output_name[8 + link] = $sformatf("egress%0d_valid", link);
      output_name[16 + link] = $sformatf("egress%0d_error", link);
    end
    output_name[24] = "reg_ack";
    output_name[25] = "reg_rdata";
    output_name[26] = "tdo";
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
      known_since[index] = -1;
      check_from[index] = -1;
    end
  end

  // Outputs are sampled between clock edges, every core cycle
  always @(negedge core_clk) begin
    #(CORE_PERIOD_NS / 8);
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(output_value(index))) begin
        known_since[index] = -1;
        if (check_from[index] >= 0 && $realtime >= check_from[index] && first_unknown[index] < 0) first_unknown[index] = $realtime;
      end else if (known_since[index] < 0) begin
        known_since[index] = $realtime;
      end
    end
  end

  // Resets
  string order = "tap_first";

  task automatic reset_core();
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    release_core();
  endtask

  task automatic release_core();
    core_rst_n = 1'b1;
    core_release = $realtime;
    for (int index = 0; index < 24; index++) check_from[index] = core_release;
    if (cfg_release >= 0) begin
      check_from[24] = core_release;
      check_from[25] = core_release;
    end
  endtask

  task automatic reset_cfg();
    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_release = $realtime;
    if (core_release >= 0) begin
      check_from[24] = cfg_release;
      check_from[25] = cfg_release;
    end
  endtask

  task automatic reset_tap();
    tap_reset();
    leave_tap_reset();
  endtask

  task automatic leave_tap_reset();
    tap_move(1'b0);
    tap_reset_done = $realtime;
    check_from[26] = tap_reset_done;
  endtask

  task automatic random_ready();
    for (int link = 0; link < 8; link++) egress_ready[link] = $urandom_range(1);
  endtask

  // Link partners
  // Each counts credits from core reset release and spends one a cycle later.
  bit traffic_on = 1'b0;
  int credits [8];
  int sent [8];
  int received = 0;

  function automatic logic [15:0] beat_header(int link, int index);
    int position;
    position = ((link + index % 64) % 8) * 8 + (index % 64) / 8;
    return {7'(index / 64 + 1), 3'(link), 6'(position)};
  endfunction

  always @(negedge core_clk) begin
    for (int link = 0; link < 8; link++) begin
      ingress_valid[link] = 1'b0;
      if (traffic_on && credits[link] > 0 && sent[link] < BEATS_PER_LINK) begin
        ingress_valid[link] = 1'b1;
        ingress_header[link] = beat_header(link, sent[link]);
        ingress_data[link] = {8{$urandom()}};
        credits[link]--;
        sent[link]++;
      end
      if (core_rst_n === 1'b1 && ingress_credit[link] === 1'b1) credits[link]++;
    end
  end

  always @(posedge core_clk) begin
    for (int link = 0; link < 8; link++) begin
      if (egress_valid[link] === 1'b1 && egress_ready[link] === 1'b1) received++;
    end
  end

  initial begin
    logic [31:0] value;
    logic [MAX_SCAN_BITS-1:0] data_out;
    int unsigned seed = 1;
    int failed;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("order=%s", order));
    foreach (credits[link]) begin
      credits[link] = 0;
      sent[link] = 0;
    end
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tms = 1'b1;
    start_clocks(CORE_PERIOD_NS);

    // TAP first: the TAP is held in Test-Logic-Reset until core reset has
    // ended. Core first: all three resets at their minimum lengths from
    // power-up, so core reset ends while the TAP is still unknown.
    if (order == "tap_first") begin
      fork
        reset_cfg();
        begin
          fork
            repeat (CORE_RESET_CYCLES) @(negedge core_clk);
            tap_reset();
          join
          @(negedge core_clk);
          release_core();
          leave_tap_reset();
        end
      join
    end else if (order == "core_first") begin
      fork
        reset_core();
        reset_cfg();
        reset_tap();
      join
    end else begin
      fail($sformatf("unknown reset order %s", order));
    end
    $display("reset order %s: core reset released at %0.1f ns, cfg reset at %0.1f ns, TAP in Run-Test/Idle at %0.1f ns",
             order, core_release, cfg_release, tap_reset_done);

    // Traffic on every link, egress ready low and then random
    traffic_on = 1'b1;
    repeat (READY_LOW_CYCLES) @(negedge core_clk);
    for (int cycle = 0; received < 8 * BEATS_PER_LINK && cycle < TRAFFIC_TIMEOUT_CYCLES; cycle++) begin
      @(negedge core_clk);
      random_ready();
    end
    $display("traffic: %0d of %0d beats delivered at %0.1f ns", received, 8 * BEATS_PER_LINK, $realtime);
    if (received != 8 * BEATS_PER_LINK) fail($sformatf("%0d of %0d beats delivered", received, 8 * BEATS_PER_LINK));

    // One register read and one IDCODE read, so that the ports are seen working
    reg_read(ADDRESS_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID register reads %h, expected %h", value, ID_VALUE));
    scan_dr('0, 32, data_out);
    if (data_out[31:0] !== IDCODE) fail($sformatf("IDCODE %h, expected %h", data_out[31:0], IDCODE));
    repeat (20) @(negedge core_clk);

    failed = 0;
    $display("%-18s %14s %14s  %s", "output", "checked from", "known since", "result");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_unknown[index] >= 0) failed++;
      $display("%-18s %11.1f ns %11s  %s", output_name[index], check_from[index],
               known_since[index] < 0 ? "never" : $sformatf("%0.1f ns", known_since[index]),
               first_unknown[index] < 0 ? "pass" : $sformatf("FAIL: unknown at %0.1f ns", first_unknown[index]));
    end
    if (failed == 0 && errors == 0) begin
      $display("RESET X PASS: %0d control outputs known from their reset release to %0.1f ns", OUTPUTS, $realtime);
    end else begin
      $error("RESET X FAIL: %0d outputs unknown after reset, %0d other errors", failed, errors);
    end
    $finish;
  end

endmodule
