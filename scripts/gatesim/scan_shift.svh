// Scan shift through every chain, for the partition and engine benches
//
// Included inside the bench after the chain tables, the clock core_clk and
// the ports scan_in, scan_out, scan_en and scan_mode.

localparam real SHIFT_PERIOD_NS = 5.0;
localparam int EXTRA_SHIFTS = 64;
localparam int SHIFTS = MAX_LENGTH + EXTRA_SHIFTS;
localparam int ORDER_LOADS = 16;

bit applied [CHAIN_COUNT][SHIFTS];
logic observed [CHAIN_COUNT][SHIFTS];
int latency [CHAIN_COUNT][MAX_LENGTH];
int depth [CHAIN_COUNT];
int order_errors [CHAIN_COUNT];
int first_order_error [CHAIN_COUNT];

// Shift cycles from scan_in to each flop
// Counted in half periods from the rising edge that takes a bit in: a flop
// captures at its own next edge after the flop before it, so a falling-edge
// flop behind a rising-edge one holds the bit in the same cycle.
task automatic chain_latencies();
  int edge_time;
  for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
    edge_time = -1;
    for (int flop = 0; flop < CHAIN_LENGTH[chain]; flop++) begin
      edge_time = edge_time + 1;
      if ((edge_time % 2 == 1) != CHAIN_FALLING[chain][flop]) edge_time = edge_time + 1;
      latency[chain][flop] = edge_time / 2 + 1;
    end
    depth[chain] = latency[chain][CHAIN_LENGTH[chain] - 1];
  end
endtask

// Each QN inverts, so the output of flop k is the bit from scan_in inverted k + 1 times
function automatic bit expected_output(int chain, int flop, int cycle);
  return applied[chain][cycle - latency[chain][flop]] ^ ((flop + 1) % 2);
endfunction

function automatic bit polarity(int chain);
  return CHAIN_LENGTH[chain] % 2;
endfunction

// Shift cycles and polarity that explain what came out, or -1
function automatic int measured_depth(int chain, output bit inverted);
  int mismatches;
  for (int candidate = 1; candidate < SHIFTS - EXTRA_SHIFTS / 2; candidate++) begin
    for (int sense = 0; sense < 2; sense++) begin
      mismatches = 0;
      for (int cycle = candidate; cycle < SHIFTS; cycle++) begin
        if (observed[chain][cycle] !== (applied[chain][cycle - candidate] ^ sense)) mismatches++;
      end
      if (mismatches == 0) begin
        inverted = sense;
        return candidate;
      end
    end
  end
  inverted = 0;
  return -1;
endfunction

task automatic check_order(int cycle);
  sample_chain_state();
  for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
    for (int flop = 0; flop < CHAIN_LENGTH[chain]; flop++) begin
      if (chain_state[chain][flop] !== expected_output(chain, flop, cycle)) begin
        if (order_errors[chain] == 0) first_order_error[chain] = flop;
        order_errors[chain]++;
      end
    end
  end
endtask

// Random bits into every chain for the longest chain plus a margin. The
// outputs are sampled and the inputs changed a quarter period after the
// falling edge, clear of both edges.
task automatic run_scan_shift(int unsigned seed);
  int failed_chains;
  int flush_errors;
  int measured;
  bit inverted;
  string verdict;
  realtime start;

  void'($urandom(seed));
  chain_latencies();
  for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
    order_errors[chain] = 0;
    first_order_error[chain] = -1;
    for (int cycle = 0; cycle < SHIFTS; cycle++) applied[chain][cycle] = $urandom_range(1);
  end

  scan_mode = 1'b1;
  scan_en = 1'b1;
  start = $realtime;
  for (int cycle = 0; cycle < SHIFTS; cycle++) begin
    @(negedge core_clk);
    #(SHIFT_PERIOD_NS / 4);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) observed[chain][cycle] = scan_out[CHAIN_PORT[chain]];
    if (cycle >= SHIFTS - ORDER_LOADS) check_order(cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[CHAIN_PORT[chain]] = applied[chain][cycle];
  end
  $display("%0d shift cycles in %0.1f us of simulated time; flop order checked after each of the last %0d",
           SHIFTS, (($realtime - start) / 1000.0), ORDER_LOADS);

  // Per chain: the flush through scan_out, then every flop against the chains file
  failed_chains = 0;
  $display("%-22s %5s %7s %7s %9s  %s", "chain", "port", "flops", "shifts", "inverted", "result");
  for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
    flush_errors = 0;
    for (int cycle = depth[chain]; cycle < SHIFTS; cycle++) begin
      if (observed[chain][cycle] !== (applied[chain][cycle - depth[chain]] ^ polarity(chain))) flush_errors++;
    end
    if (flush_errors > 0) begin
      measured = measured_depth(chain, inverted);
      if (measured < 0) verdict = $sformatf("FAIL: scan_out matches no shift count (%0d of %0d bits wrong)",
                                            flush_errors, SHIFTS - depth[chain]);
      else verdict = $sformatf("FAIL: scan_out after %0d shifts%s", measured, inverted != polarity(chain) ? ", other polarity" : "");
    end else if (order_errors[chain] > 0) begin
      verdict = $sformatf("FAIL: %0d flop values wrong, first at flop %0d from scan_in", order_errors[chain], first_order_error[chain]);
    end else begin
      verdict = "pass";
    end
    if (verdict != "pass") failed_chains++;
    $display("%-22s %5d %7d %7d %9s  %s", CHAIN_NAME[chain], CHAIN_PORT[chain], CHAIN_LENGTH[chain], depth[chain],
             polarity(chain) ? "yes" : "no", verdict);
  end

  if (failed_chains == 0) begin
    $display("SCAN PASS: %0d chains", CHAIN_COUNT);
  end else begin
    $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
  end
endtask
