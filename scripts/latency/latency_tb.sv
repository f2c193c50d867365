// Latency of the ingress and egress paths without contention
//
// We send one collective, one beat at a time, and count cycles from the edge
// that samples a beat at an ingress pin to the edge at which a macro of the
// destination partition captures its write, and from the edge that samples
// the drain's first read issue to the edge that samples the first beat at the
// egress pin. The figures are compared with the specification's 9 and 7
// cycles; any miss, or a beat that never arrives, ends the run with an error.
`timescale 1ns/1ps
module latency_tb;

  localparam int INGRESS_LIMIT = 9;
  localparam int EGRESS_LIMIT = 7;
  localparam int FAR_SOURCE = 0;
  localparam int FAR_DESTINATION = 7;
  localparam int NEAR_DESTINATION = 1;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic tck = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;

  always #0.357 core_clk = ~core_clk;
  always #2.0 cfg_clk = ~cfg_clk;
  always #10.0 tck = ~tck;

  // Ingress links
  logic [7:0]         ingress_valid;
  logic [7:0][255:0]  ingress_data;
  logic [7:0][15:0]   ingress_header;
  logic [7:0]         ingress_credit;
  logic [7:0]         egress_valid;
  logic [7:0][255:0]  egress_data;
  logic [7:0][15:0]   egress_header;
  logic [7:0]         egress_error;
  logic [7:0]         egress_ready;
  logic [31:0]        reg_rdata;
  logic               reg_ack;
  logic [55:0]        scan_out;

  a2a_engine dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n),
    .ingress0_valid (ingress_valid[0]), .ingress0_data (ingress_data[0]), .ingress0_header (ingress_header[0]), .ingress0_credit (ingress_credit[0]),
    .ingress1_valid (ingress_valid[1]), .ingress1_data (ingress_data[1]), .ingress1_header (ingress_header[1]), .ingress1_credit (ingress_credit[1]),
    .ingress2_valid (ingress_valid[2]), .ingress2_data (ingress_data[2]), .ingress2_header (ingress_header[2]), .ingress2_credit (ingress_credit[2]),
    .ingress3_valid (ingress_valid[3]), .ingress3_data (ingress_data[3]), .ingress3_header (ingress_header[3]), .ingress3_credit (ingress_credit[3]),
    .ingress4_valid (ingress_valid[4]), .ingress4_data (ingress_data[4]), .ingress4_header (ingress_header[4]), .ingress4_credit (ingress_credit[4]),
    .ingress5_valid (ingress_valid[5]), .ingress5_data (ingress_data[5]), .ingress5_header (ingress_header[5]), .ingress5_credit (ingress_credit[5]),
    .ingress6_valid (ingress_valid[6]), .ingress6_data (ingress_data[6]), .ingress6_header (ingress_header[6]), .ingress6_credit (ingress_credit[6]),
    .ingress7_valid (ingress_valid[7]), .ingress7_data (ingress_data[7]), .ingress7_header (ingress_header[7]), .ingress7_credit (ingress_credit[7]),
    .egress0_valid (egress_valid[0]), .egress0_data (egress_data[0]), .egress0_header (egress_header[0]), .egress0_error (egress_error[0]), .egress0_ready (egress_ready[0]),
    .egress1_valid (egress_valid[1]), .egress1_data (egress_data[1]), .egress1_header (egress_header[1]), .egress1_error (egress_error[1]), .egress1_ready (egress_ready[1]),
    .egress2_valid (egress_valid[2]), .egress2_data (egress_data[2]), .egress2_header (egress_header[2]), .egress2_error (egress_error[2]), .egress2_ready (egress_ready[2]),
    .egress3_valid (egress_valid[3]), .egress3_data (egress_data[3]), .egress3_header (egress_header[3]), .egress3_error (egress_error[3]), .egress3_ready (egress_ready[3]),
    .egress4_valid (egress_valid[4]), .egress4_data (egress_data[4]), .egress4_header (egress_header[4]), .egress4_error (egress_error[4]), .egress4_ready (egress_ready[4]),
    .egress5_valid (egress_valid[5]), .egress5_data (egress_data[5]), .egress5_header (egress_header[5]), .egress5_error (egress_error[5]), .egress5_ready (egress_ready[5]),
    .egress6_valid (egress_valid[6]), .egress6_data (egress_data[6]), .egress6_header (egress_header[6]), .egress6_error (egress_error[6]), .egress6_ready (egress_ready[6]),
    .egress7_valid (egress_valid[7]), .egress7_data (egress_data[7]), .egress7_header (egress_header[7]), .egress7_error (egress_error[7]), .egress7_ready (egress_ready[7]),
    .reg_req (1'b0), .reg_write (1'b0), .reg_addr (12'd0), .reg_wdata (32'd0), .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .tck (tck), .tms (tms), .tdi (tdi), .tdo (tdo),
    .scan_mode (1'b0), .scan_en (1'b0), .scan_in (56'd0), .scan_out (scan_out)
  );

  // Cycle count at each core_clk edge
  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // Credits held by each link partner
  int credits [8];
  always @(posedge core_clk) begin
    for (int link = 0; link < 8; link++) begin
      if (!core_rst_n) credits[link] <= 0;
      else credits[link] <= credits[link] + int'(ingress_credit[link]) - int'(ingress_valid[link]);
    end
  end

  // Write captured by a macro of one partition
  function automatic logic partition_write(input int destination);
    case (destination)
      NEAR_DESTINATION: return
        (dut.u_partition1.gen_bank[0].u_bank.u_data_low.u_macro.ce_in & dut.u_partition1.gen_bank[0].u_bank.u_data_low.u_macro.we_in) |
        (dut.u_partition1.gen_bank[1].u_bank.u_data_low.u_macro.ce_in & dut.u_partition1.gen_bank[1].u_bank.u_data_low.u_macro.we_in) |
        (dut.u_partition1.gen_bank[2].u_bank.u_data_low.u_macro.ce_in & dut.u_partition1.gen_bank[2].u_bank.u_data_low.u_macro.we_in) |
        (dut.u_partition1.gen_bank[3].u_bank.u_data_low.u_macro.ce_in & dut.u_partition1.gen_bank[3].u_bank.u_data_low.u_macro.we_in);
      FAR_DESTINATION: return
        (dut.u_partition7.gen_bank[0].u_bank.u_data_low.u_macro.ce_in & dut.u_partition7.gen_bank[0].u_bank.u_data_low.u_macro.we_in) |
        (dut.u_partition7.gen_bank[1].u_bank.u_data_low.u_macro.ce_in & dut.u_partition7.gen_bank[1].u_bank.u_data_low.u_macro.we_in) |
        (dut.u_partition7.gen_bank[2].u_bank.u_data_low.u_macro.ce_in & dut.u_partition7.gen_bank[2].u_bank.u_data_low.u_macro.we_in) |
        (dut.u_partition7.gen_bank[3].u_bank.u_data_low.u_macro.ce_in & dut.u_partition7.gen_bank[3].u_bank.u_data_low.u_macro.we_in);
      default: return 1'b0;
    endcase
  endfunction

  // One beat on one link, after waiting for a credit
  task automatic send_beat(input int source, input int position);
    while (credits[source] == 0) @(posedge core_clk);
    @(negedge core_clk);
    ingress_valid[source] = 1'b1;
    ingress_header[source] = {7'd5, 3'(source), 6'(position)};
    ingress_data[source] = {8{32'(source * 64 + position)}};
    @(negedge core_clk);
    ingress_valid[source] = 1'b0;
  endtask

  // Ingress latency of one beat into one partition
  task automatic measure_ingress(input int source, input int destination, output int latency);
    int start_cycle;
    send_beat(source, destination * 8);
    start_cycle = cycle - 1;
    latency = -1;
    repeat (40) begin
      @(posedge core_clk);
      if (partition_write(destination)) begin
        latency = cycle - start_cycle;
        break;
      end
    end
  endtask

  int far_latency;
  int near_latency;
  int egress_latency;
  int issue_cycle;
  int failures = 0;

  initial begin
    ingress_valid = '0;
    ingress_data = '0;
    ingress_header = '0;
    egress_ready = '1;

    // Resets, with the TAP in Test-Logic-Reset
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);

    // Ingress, far and near partitions, idle engine
    measure_ingress(FAR_SOURCE, FAR_DESTINATION, far_latency);
    repeat (40) @(posedge core_clk);
    measure_ingress(FAR_SOURCE, NEAR_DESTINATION, near_latency);
    repeat (40) @(posedge core_clk);

    // Rest of the collective, one beat at a time, so partition 7's column completes
    for (int source = 0; source < 8; source++) begin
      for (int position = 0; position < 64; position++) begin
        if (source == FAR_SOURCE && (position == FAR_DESTINATION * 8 || position == NEAR_DESTINATION * 8)) continue;
        send_beat(source, position);
        repeat (3) @(posedge core_clk);
      end
    end

    // Egress: first read issue of partition 7 to the first beat at its pin
    issue_cycle = -1;
    egress_latency = -1;
    repeat (400) begin
      @(posedge core_clk);
      if (issue_cycle < 0 && dut.u_partition7.u_column_drain.issue) issue_cycle = cycle - 1;
      if (issue_cycle >= 0 && egress_valid[FAR_DESTINATION]) begin
        egress_latency = cycle - 1 - issue_cycle;
        break;
      end
    end

    $display("FIGURE ingress_far_latency_cycles %0d", far_latency);
    $display("FIGURE ingress_near_latency_cycles %0d", near_latency);
    $display("FIGURE egress_latency_cycles %0d", egress_latency);
    if (far_latency < 0 || far_latency > INGRESS_LIMIT) failures++;
    if (near_latency < 0 || near_latency > INGRESS_LIMIT) failures++;
    if (egress_latency < 0 || egress_latency > EGRESS_LIMIT) failures++;
    if (failures != 0) $error("latency over the limit or not measured (limits %0d and %0d cycles)", INGRESS_LIMIT, EGRESS_LIMIT);
    else $display("LATENCY PASS");
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog: run did not end");
    $finish;
  end

endmodule
