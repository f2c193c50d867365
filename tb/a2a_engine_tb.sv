`timescale 1ns/1ps

// Self-checking testbench of the transpose engine
module a2a_engine_tb;

  import a2a_pkg::*;
  import a2a_reference_pkg::*;
  import a2a_bench_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int RESET_CORE_CYCLES = 32;
  localparam int RESET_CFG_CYCLES = 4;
  localparam int RESET_TAP_EDGES = 5;
  localparam int FIFO_DEPTH = 4;
  localparam int FIRST_CREDIT_CYCLE = 68;
  localparam int ACK_FIRST_CYCLE = 5;
  localparam int ACK_LAST_CYCLE = 6;
  localparam real CFG_PERIOD_NS = 4.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real TARGET_DRAIN_TBPS = 2.865;
  localparam real RATED_PERIOD_NS = 0.714;
  localparam int CHAIN_BITS = 160;
  localparam int COLLISION_STEPS = 10;
  localparam int COLLISION_COLUMNS = 5;
  localparam int COLLISION_RELEASE_AFTER = 24;
  localparam int TABLE_SLOTS = MACROS_PER_PARTITION / 3 * COLUMNS_PER_BANK;
  localparam int FULL_TABLE_COLLECTIVES = TABLE_SLOTS + 4;
  localparam int FULL_TABLE_ROUNDS = 2;
  localparam int BANKS = MACROS_PER_PARTITION / 3;
  localparam int HOLD_FIRST_STOP = 53;
  localparam int HOLD_LAST_STOP = 58;
  localparam int HOLD_SETTLE = 40;

  // Logic enters reset at the third edge that samples its pin low, so its outputs lag the pin by this many cycles
  localparam int CORE_RESET_SETTLE = 4;
  localparam int CFG_RESET_SETTLE = 3;

  // Egress ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;
  localparam int READY_UNTIL = 4;

  typedef enum int {
    TAP_RESET, TAP_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  typedef struct {
    longint unsigned cycle;
    int link;
    header_t header;
  } sent_beat_t;

  typedef struct {
    bit seq_start;
    bit done_all;
    bit pass_all;
    bit seq_zero;
    bit start [NUM_RANKS];
    bit done [NUM_RANKS];
    logic [MACROS_PER_PARTITION-1:0] fail [NUM_RANKS];
  } ijtag_capture_t;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = RATED_PERIOD_NS;
  string stuck_name = "";
  bit verbose = 0;
  int stuck_count = 0;
  int stuck_partition = -1;
  logic [MACROS_PER_PARTITION-1:0] stuck_macros [NUM_RANKS];
  longint unsigned cycle_limit = 400000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  longint unsigned cycle = 0;

  // Links
  logic ingress_valid [NUM_RANKS];
  beat_t ingress_data [NUM_RANKS];
  header_t ingress_header [NUM_RANKS];
  logic ingress_credit [NUM_RANKS];
  logic egress_valid [NUM_RANKS];
  beat_t egress_data [NUM_RANKS];
  header_t egress_header [NUM_RANKS];
  logic egress_error [NUM_RANKS];
  logic egress_ready [NUM_RANKS];

  // Register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // TAP and scan
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [55:0] scan_in = '0;
  logic [55:0] scan_out;

  a2a_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .ingress0_valid(ingress_valid[0]),
    .ingress0_data(ingress_data[0]),
    .ingress0_header(ingress_header[0]),
    .ingress0_credit(ingress_credit[0]),
    .ingress1_valid(ingress_valid[1]),
    .ingress1_data(ingress_data[1]),
    .ingress1_header(ingress_header[1]),
    .ingress1_credit(ingress_credit[1]),
    .ingress2_valid(ingress_valid[2]),
    .ingress2_data(ingress_data[2]),
    .ingress2_header(ingress_header[2]),
    .ingress2_credit(ingress_credit[2]),
    .ingress3_valid(ingress_valid[3]),
    .ingress3_data(ingress_data[3]),
    .ingress3_header(ingress_header[3]),
    .ingress3_credit(ingress_credit[3]),
    .ingress4_valid(ingress_valid[4]),
    .ingress4_data(ingress_data[4]),
    .ingress4_header(ingress_header[4]),
    .ingress4_credit(ingress_credit[4]),
    .ingress5_valid(ingress_valid[5]),
    .ingress5_data(ingress_data[5]),
    .ingress5_header(ingress_header[5]),
    .ingress5_credit(ingress_credit[5]),
    .ingress6_valid(ingress_valid[6]),
    .ingress6_data(ingress_data[6]),
    .ingress6_header(ingress_header[6]),
    .ingress6_credit(ingress_credit[6]),
    .ingress7_valid(ingress_valid[7]),
    .ingress7_data(ingress_data[7]),
    .ingress7_header(ingress_header[7]),
    .ingress7_credit(ingress_credit[7]),
    .egress0_valid(egress_valid[0]),
    .egress0_data(egress_data[0]),
    .egress0_header(egress_header[0]),
    .egress0_error(egress_error[0]),
    .egress0_ready(egress_ready[0]),
    .egress1_valid(egress_valid[1]),
    .egress1_data(egress_data[1]),
    .egress1_header(egress_header[1]),
    .egress1_error(egress_error[1]),
    .egress1_ready(egress_ready[1]),
    .egress2_valid(egress_valid[2]),
    .egress2_data(egress_data[2]),
    .egress2_header(egress_header[2]),
    .egress2_error(egress_error[2]),
    .egress2_ready(egress_ready[2]),
    .egress3_valid(egress_valid[3]),
    .egress3_data(egress_data[3]),
    .egress3_header(egress_header[3]),
    .egress3_error(egress_error[3]),
    .egress3_ready(egress_ready[3]),
    .egress4_valid(egress_valid[4]),
    .egress4_data(egress_data[4]),
    .egress4_header(egress_header[4]),
    .egress4_error(egress_error[4]),
    .egress4_ready(egress_ready[4]),
    .egress5_valid(egress_valid[5]),
    .egress5_data(egress_data[5]),
    .egress5_header(egress_header[5]),
    .egress5_error(egress_error[5]),
    .egress5_ready(egress_ready[5]),
    .egress6_valid(egress_valid[6]),
    .egress6_data(egress_data[6]),
    .egress6_header(egress_header[6]),
    .egress6_error(egress_error[6]),
    .egress6_ready(egress_ready[6]),
    .egress7_valid(egress_valid[7]),
    .egress7_data(egress_data[7]),
    .egress7_header(egress_header[7]),
    .egress7_error(egress_error[7]),
    .egress7_ready(egress_ready[7]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  a2a_reference_model model;

  // Error reporting
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) $display("error: %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void finish_run();
    if (model.model_error != "") fail({"reference model: ", model.model_error});
    if (error_count == 0) begin
      $display("test %s passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  // Random numbers and traffic
  a2a_random random;
  a2a_traffic traffic;

  function automatic int unsigned random32();
    return random.next();
  endfunction

  function automatic int random_below(int limit);
    return random.below(limit);
  endfunction

  function automatic beat_t random_beat();
    return random.beat();
  endfunction

  // Link partner state
  ingress_beat_t ingress_queue [NUM_RANKS][$];
  bit partner_in_reset [NUM_RANKS];
  int partner_delay [NUM_RANKS];
  int credits [NUM_RANKS];
  int credits_received [NUM_RANKS];
  longint first_credit_cycle [NUM_RANKS];
  int send_percent [NUM_RANKS];
  int send_interval [NUM_RANKS];
  longint last_send_cycle [NUM_RANKS];
  bit garbage_until_credit [NUM_RANKS];
  bit partners_hold = 1'b1;
  longint last_beat_to [NUM_RANKS];
  bit logging_sends = 1'b0;
  sent_beat_t sent_log [$];
  bit id_known = 1'b0;
  id_t next_id;

  // Egress sink state
  int ready_mode [NUM_RANKS];
  int ready_percent [NUM_RANKS];
  int unsigned ready_limit [NUM_RANKS];
  int burst_left [NUM_RANKS];
  bit burst_ready [NUM_RANKS];
  bit held_valid [NUM_RANKS];
  header_t held_header [NUM_RANKS];
  beat_t held_data [NUM_RANKS];
  logic held_error [NUM_RANKS];
  int unsigned received [NUM_RANKS];
  longint first_valid_cycle [NUM_RANKS];
  longint first_transfer_cycle [NUM_RANKS];
  longint last_transfer_cycle [NUM_RANKS];
  bit recording = 0;
  longint unsigned record_base = 0;
  byte unsigned transfers_at [$];

  // Reset bookkeeping
  longint core_reset_fall_cycle = 0;
  longint core_release_cycle = 0;
  realtime core_reset_fall_time = 0;
  realtime core_release_time = 0;
  realtime cfg_reset_fall_time = 0;
  realtime cfg_release_time = 0;
  bit cfg_checks_on = 0;

  // Register port bookkeeping
  int reg_waiting = 0;
  realtime reg_request_time = 0;
  longint reg_request_cycle = 0;
  realtime reg_ack_time = 0;
  logic [31:0] reg_last_scratch;
  event reg_request_event;

  // TAP bookkeeping
  tap_state_t tap_state = TAP_RESET;
  logic [NUM_RANKS-1:0] sib_open = '0;

  // Clocks
  initial begin
    parse_options();
    model = new();
    random = new(seed);
    traffic = new(random, seed);
    traffic.clear_stuck_bits = (stuck_count > 0);
    for (int link = 0; link < NUM_RANKS; link++) begin
      ingress_valid[link] = 1'b0;
      ingress_data[link] = '0;
      ingress_header[link] = '0;
      egress_ready[link] = 1'b0;
      partner_in_reset[link] = 1'b1;
      partner_delay[link] = 0;
      credits[link] = 0;
      credits_received[link] = 0;
      first_credit_cycle[link] = -1;
      send_percent[link] = 100;
      send_interval[link] = 1;
      last_send_cycle[link] = 0;
      garbage_until_credit[link] = 0;
      last_beat_to[link] = 0;
      ready_mode[link] = READY_HIGH;
      ready_percent[link] = 50;
      ready_limit[link] = 0;
      burst_left[link] = 0;
      burst_ready[link] = 1'b1;
      held_valid[link] = 1'b0;
      received[link] = 0;
      first_valid_cycle[link] = -1;
      first_transfer_cycle[link] = -1;
      last_transfer_cycle[link] = -1;
    end
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #1.3;
        forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #3.1;
        forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
      end
    join_none
    run_test();
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void parse_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", period_ns));
    foreach (stuck_macros[partition]) stuck_macros[partition] = '0;
    if ($value$plusargs("sram_stuck=%s", stuck_name)) parse_stuck_name();
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
  endfunction

  // Macros whose paths end with +sram_stuck=NAME, matched as the macro models match it (u_macro names all 96)
  function automatic void parse_stuck_name();
    string kinds [3] = '{"u_data_low", "u_data_high", "u_check"};
    string partition_path;
    bit match;
    for (int partition = 0; partition < NUM_RANKS; partition++) begin
      partition_path = $sformatf("a2a_engine_tb.dut.u_partition%0d", partition);
      for (int macro = 0; macro < MACROS_PER_PARTITION; macro++) begin
        match = ends_with($sformatf("%s.gen_bank[%0d].u_bank.%s.u_macro", partition_path, macro / 3, kinds[macro % 3]), stuck_name)
             || ends_with($sformatf("%s.u_bank%0d.%s.u_macro", partition_path, macro / 3, kinds[macro % 3]), stuck_name);
        stuck_macros[partition][macro] = match;
        if (match) begin
          stuck_count++;
          if (stuck_partition < 0) stuck_partition = partition;
        end
      end
    end
    if (stuck_count == 0) begin
      $display("BENCH FAIL: cannot place macro %s", stuck_name);
      $finish;
    end
    if (stuck_count == 1) begin
      for (int macro = 0; macro < MACROS_PER_PARTITION; macro++) begin
        if (stuck_macros[stuck_partition][macro]) $display("stuck bit in partition %0d, macro %0d", stuck_partition, macro);
      end
    end else begin
      $display("stuck bit in %0d macros", stuck_count);
    end
  endfunction

  function automatic bit ends_with(string text, string tail);
    if (tail.len() == 0 || tail.len() > text.len()) return 0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // Link partners, egress sinks and port checks
  always @(negedge core_clk) begin
    for (int link = 0; link < NUM_RANKS; link++) begin
      if (!core_rst_n) begin
        partner_in_reset[link] = 1'b1;
      end else if (partner_in_reset[link] && cycle >= core_release_cycle + longint'(partner_delay[link])) begin
        partner_in_reset[link] = 1'b0;
        credits[link] = 0;
        credits_received[link] = 0;
        first_credit_cycle[link] = -1;
      end
      partner_step(link);
      sink_step(link);
    end
    if (cycle > cycle_limit) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
    if (error_count >= MAX_ERRORS) finish_run();
  end

  function automatic void partner_step(int link);
    ingress_beat_t beat;
    sent_beat_t sent;
    bit send = 0;
    bit credit_now;

    credit_now = (ingress_credit[link] === 1'b1);
    if (credit_now && !core_rst_n && cycle >= core_reset_fall_cycle + CORE_RESET_SETTLE) begin
      fail($sformatf("ingress%0d: credit while core reset is asserted", link));
    end
    if (credit_now && core_rst_n && cycle < core_release_cycle + FIRST_CREDIT_CYCLE) begin
      fail($sformatf("ingress%0d: credit %0d cycles after reset, inside the hold-off", link, cycle - core_release_cycle));
    end

    if (partner_in_reset[link]) begin
      ingress_valid[link] = 1'b0;
      return;
    end

    if (garbage_until_credit[link] && credits_received[link] == 0 && !credit_now) begin
      ingress_valid[link] = 1'b1;
      ingress_header[link] = header_t'(random32());
      ingress_data[link] = random_beat();
    end else begin
      if (ingress_queue[link].size() > 0 && credits[link] > 0 && !partners_hold) begin
        beat = ingress_queue[link][0];
        if (beat.not_before <= cycle && cycle >= last_send_cycle[link] + longint'(send_interval[link])) begin
          send = (send_percent[link] >= 100) || (random_below(100) < send_percent[link]);
        end
      end
      ingress_valid[link] = send;
      if (send) begin
        void'(ingress_queue[link].pop_front());
        credits[link]--;
        ingress_header[link] = beat.header;
        ingress_data[link] = beat.data;
        last_send_cycle[link] = cycle;
        last_beat_to[header_beat(beat.header) / BEATS_PER_CHUNK] = cycle;
        if (logging_sends) begin
          sent.cycle = cycle;
          sent.link = link;
          sent.header = beat.header;
          sent_log.push_back(sent);
        end
        void'(model.ingress(link, beat.header, beat.data));
      end
    end

    // A registered partner can spend this credit from the next cycle on
    if (credit_now) begin
      credits[link]++;
      credits_received[link]++;
      if (first_credit_cycle[link] < 0) first_credit_cycle[link] = cycle;
      if (credits[link] > FIFO_DEPTH) fail($sformatf("ingress%0d: %0d credits held, more than the FIFO", link, credits[link]));
    end
  endfunction

  function automatic bit choose_ready(int link);
    case (ready_mode[link])
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return random_below(100) < ready_percent[link];
      READY_UNTIL: return received[link] < ready_limit[link];
      default: begin
        if (burst_left[link] == 0) begin
          burst_ready[link] = random_below(100) < ready_percent[link];
          burst_left[link] = 1 + random_below(24);
        end
        burst_left[link]--;
        return burst_ready[link];
      end
    endcase
  endfunction

  function automatic void sink_step(int link);
    bit ready_next;
    bit valid_now;
    bit expect_error;
    bit matched;
    int offset;
    string message;

    valid_now = (egress_valid[link] === 1'b1);
    if (!core_rst_n && cycle >= core_reset_fall_cycle + CORE_RESET_SETTLE && valid_now) begin
      fail($sformatf("egress%0d: valid while core reset is asserted", link));
    end
    if (partner_in_reset[link]) begin
      held_valid[link] = 1'b0;
      egress_ready[link] = 1'b0;
      return;
    end

    if (held_valid[link]) begin
      if (!valid_now) begin
        fail($sformatf("egress%0d: valid fell before ready", link));
      end else if (egress_header[link] !== held_header[link] || egress_data[link] !== held_data[link] || egress_error[link] !== held_error[link]) begin
        fail($sformatf("egress%0d: beat changed while waiting for ready", link));
      end
    end
    if (valid_now && first_valid_cycle[link] < 0) first_valid_cycle[link] = cycle;

    ready_next = choose_ready(link);
    held_valid[link] = valid_now && !ready_next;
    held_header[link] = egress_header[link];
    held_data[link] = egress_data[link];
    held_error[link] = egress_error[link];
    if (valid_now && ready_next) begin
      if (mixed_ecc_beats) begin
        // Even chunk beats carry an uncorrectable word and are passed on as read
        expect_error = (header_beat(egress_header[link]) % 2 == 0);
        matched = model.egress(link, egress_header[link], egress_data[link], egress_error[link], message);
        if (egress_error[link] !== expect_error) fail($sformatf("egress%0d: error flag %b at header %h, expected %b", link,
                                                                 egress_error[link], egress_header[link], expect_error));
        else if (!expect_error && !matched) fail(message);
      end else if (!model.egress(link, egress_header[link], egress_data[link], egress_error[link], message)) begin
        fail(message);
      end
      received[link]++;
      if (first_transfer_cycle[link] < 0) first_transfer_cycle[link] = cycle + 1;
      last_transfer_cycle[link] = cycle + 1;
      if (recording) begin
        offset = int'(cycle) + 1 - int'(record_base);
        while (transfers_at.size() <= offset) transfers_at.push_back(0);
        transfers_at[offset]++;
      end
    end
    egress_ready[link] = ready_next;
  endfunction

  // Register port checks
  always @(negedge cfg_clk) begin
    if (cfg_checks_on) begin
      if (reg_ack === 1'b1) begin
        if (reg_waiting == 0) fail("reg_ack without an outstanding access");
        if (!cfg_rst_n && $realtime - cfg_reset_fall_time > CFG_RESET_SETTLE * CFG_PERIOD_NS) fail("reg_ack while cfg reset is asserted");
        if (!core_rst_n && $realtime - core_reset_fall_time > 8 * CFG_PERIOD_NS) fail("reg_ack while core reset is asserted");
      end else if (reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
      end
    end
  end

  // Traffic generation
  function automatic void queue_beat(int link, header_t header, beat_t data, longint unsigned not_before);
    ingress_beat_t beat;
    beat.header = header;
    beat.data = data;
    beat.not_before = not_before;
    ingress_queue[link].push_back(beat);
  endfunction

  function automatic void queue_collective(int source, id_t id, int order, int first_destination, longint unsigned not_before);
    beat_queue_t beats;
    beats = traffic.collective(source, id, order, first_destination, not_before);
    foreach (beats[k]) ingress_queue[source].push_back(beats[k]);
    id_known = 1'b1;
    next_id = id + 1'b1;
  endfunction

  // The parsers take the first ID after core reset and then expect the next one, so later traffic continues it
  function automatic id_t traffic_id();
    return id_known ? next_id : id_t'(random32());
  endfunction

  function automatic void queue_traffic(int count, id_t first_id, int order);
    for (int index = 0; index < count; index++) begin
      for (int source = 0; source < NUM_RANKS; source++) begin
        queue_collective(source, first_id + id_t'(index), order, -1, 0);
      end
    end
  endfunction

  function automatic void set_senders(int percent, int interval);
    for (int link = 0; link < NUM_RANKS; link++) begin
      send_percent[link] = percent;
      send_interval[link] = interval;
    end
  endfunction

  function automatic void set_sinks(int mode, int percent);
    for (int link = 0; link < NUM_RANKS; link++) begin
      ready_mode[link] = mode;
      ready_percent[link] = percent;
    end
  endfunction

  function automatic bit queues_empty();
    for (int link = 0; link < NUM_RANKS; link++) begin
      if (ingress_queue[link].size() != 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit credits_home();
    for (int link = 0; link < NUM_RANKS; link++) begin
      if (partner_in_reset[link] || credits[link] != FIFO_DEPTH) return 0;
    end
    return 1;
  endfunction

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  // Wait until every queued beat has been sent and every complete column drained
  task automatic wait_drained(int timeout, string what);
    longint start = cycle;
    while (!(queues_empty() && model.pending_all() == 0 && credits_home())) begin
      @(negedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d beats pending, %0d incomplete columns)",
                       what, timeout, model.pending_all(), model.incomplete_columns()));
        for (int link = 0; link < NUM_RANKS; link++) begin
          $display("  link %0d: queue %0d, credits %0d of %0d, pending egress %0d", link, ingress_queue[link].size(),
                   credits[link], FIFO_DEPTH, model.pending(link));
        end
        finish_run();
      end
    end
  endtask

  // Resets
  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    partners_hold = 1'b1;
    core_reset_fall_cycle = cycle;
    core_reset_fall_time = $realtime;
    id_known = 1'b0;
    for (int link = 0; link < NUM_RANKS; link++) begin
      ingress_queue[link].delete();
      partner_in_reset[link] = 1'b1;
      credits[link] = 0;
      held_valid[link] = 1'b0;
    end
    model.reset();
  endtask

  task automatic core_reset_release(int latest_partner);
    @(negedge core_clk);
    for (int link = 0; link < NUM_RANKS; link++) begin
      partner_delay[link] = latest_partner > 0 ? random_below(latest_partner + 1) : 0;
    end
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    core_release_time = $realtime;
    if (verbose) $display("%0.1f ns: core reset released after %0d cycles", core_release_time, core_release_cycle - core_reset_fall_cycle);
  endtask

  task automatic core_reset_pulse(int length, int latest_partner);
    core_reset_assert();
    wait_core_cycles(length - 1);
    core_reset_release(latest_partner);
  endtask

  task automatic cfg_reset_pulse(int length);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_reset_fall_time = $realtime;
    wait_cfg_cycles(length);
    cfg_rst_n = 1'b1;
    cfg_release_time = $realtime;
    if (verbose) $display("%0.1f ns: cfg reset for %0d cycles", cfg_reset_fall_time, length);
  endtask

  // Credits come back after every core reset: check the hold-off and the FIFO depth, then let traffic go
  task automatic wait_links_released();
    longint start = cycle;
    int depth;
    while (1) begin
      @(negedge core_clk);
      if (cycle - start > 400) begin
        fail("links not released 400 cycles after core reset");
        finish_run();
      end
      if (!credits_settled()) continue;
      break;
    end
    depth = credits_received[0];
    for (int link = 0; link < NUM_RANKS; link++) begin
      if (credits_received[link] != depth) fail($sformatf("ingress%0d: %0d credits after reset, link 0 has %0d", link, credits_received[link], depth));
      // The release is driven between edges, so the first edge that samples it opens cycle 1
      if (first_credit_cycle[link] != core_release_cycle + FIRST_CREDIT_CYCLE) begin
        fail($sformatf("ingress%0d: first credit in cycle %0d after reset, expected %0d", link,
                       first_credit_cycle[link] - core_release_cycle, FIRST_CREDIT_CYCLE));
      end
    end
    if (depth != FIFO_DEPTH) fail($sformatf("%0d credits after reset, expected %0d", depth, FIFO_DEPTH));
    partners_hold = 1'b0;
  endtask

  // Every partner out of reset, its credits received and none for the last 16 cycles
  function automatic bit credits_settled();
    for (int link = 0; link < NUM_RANKS; link++) begin
      if (partner_in_reset[link] || first_credit_cycle[link] < 0) return 0;
      if (cycle < first_credit_cycle[link] + 16) return 0;
    end
    return 1;
  endfunction

  // Register port driver
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked, input int timeout, input bit aligned = 1'b0);
    int ack_cycles;
    if (!aligned) @(negedge cfg_clk);
    reg_waiting++;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_request_time = $realtime;
    reg_request_cycle = cycle;
    ->reg_request_event;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_write = 1'(random32());
    reg_addr = 12'(random32());
    reg_wdata = random32();
    acked = 1'b0;
    rdata = 'x;
    for (int waited = 0; waited < timeout; waited++) begin
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        reg_ack_time = $realtime;
        break;
      end
      // A cfg reset abandons the access once it has settled
      if (cfg_reset_fall_time >= reg_request_time && $realtime - cfg_reset_fall_time >= CFG_RESET_SETTLE * CFG_PERIOD_NS) break;
      @(negedge cfg_clk);
    end
    if (acked && write && rdata !== 32'h0) fail($sformatf("write to %h acknowledged with reg_rdata %h", address, rdata));
    if (verbose) begin
      $display("%0.1f ns: %s %h data %h, %s", reg_request_time, write ? "write" : "read", address, write ? wdata : rdata,
               acked ? $sformatf("acknowledged after %0.1f cfg cycles", (reg_ack_time - reg_request_time) / CFG_PERIOD_NS) : "no ack");
    end
    // Latency is fixed only for an access that no reset touched
    if (acked && core_release_time + 8 * period_ns < reg_request_time && core_reset_fall_time < reg_request_time
        && cfg_reset_fall_time < reg_request_time) begin
      ack_cycles = $rtoi((reg_ack_time - reg_request_time) / CFG_PERIOD_NS + 0.5);
      if (ack_cycles < ACK_FIRST_CYCLE || ack_cycles > ACK_LAST_CYCLE) begin
        fail($sformatf("access to %h acknowledged %0d cfg cycles after the request", address, ack_cycles));
      end
    end
    // Keep the access open past this edge so the port monitor sees its ack as expected
    if (acked) @(posedge cfg_clk);
    reg_waiting--;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit acked;
    reg_access(1'b0, address, '0, value, acked, 2000);
    if (!acked) fail($sformatf("read of %h not acknowledged", address));
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] value);
    bit acked;
    logic [31:0] rdata;
    reg_access(1'b1, address, value, rdata, acked, 2000);
    if (!acked) fail($sformatf("write of %h not acknowledged", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // Drop counters against the model, once the links are quiet
  task automatic check_drop_counters(string what);
    for (int link = 0; link < NUM_RANKS; link++) begin
      reg_expect(ADDRESS_DROP_COUNT + 12'(4 * link), 32'(model.drop_count[link]), $sformatf("%s, DROP_COUNT %0d", what, link));
    end
  endtask

  task automatic check_ecc_counters_zero(string what);
    for (int partition = 0; partition < NUM_RANKS; partition++) begin
      reg_expect(ADDRESS_ECC_CORRECTED + 12'(4 * partition), 32'h0, $sformatf("%s, ECC_CORRECTED %0d", what, partition));
      reg_expect(ADDRESS_ECC_UNCORRECTED + 12'(4 * partition), 32'h0, $sformatf("%s, ECC_UNCORRECTED %0d", what, partition));
    end
  endtask

  // TAP driver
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

  // tms and tdi change on the falling edge; tdo is sampled just before the rising edge
  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    #(TCK_PERIOD_NS / 2.0 - 1.0);
    data_out = tdo;
    @(posedge tck);
    tap_state = tap_next(tap_state, mode);
    if (tap_state == TAP_RESET) begin
      sib_open = '0;
    end
  endtask

  task automatic tap_move(input bit mode);
    bit ignored;
    tap_step(mode, 1'b0, ignored);
  endtask

  task automatic tap_reset();
    repeat (RESET_TAP_EDGES) tap_move(1'b1);
  endtask

  task automatic tap_goto_idle();
    while (tap_state != TAP_IDLE) begin
      case (tap_state)
        TAP_RESET, UPDATE_DR, UPDATE_IR: tap_move(1'b0);
        default: begin
          fail($sformatf("TAP driver: no path to Run-Test/Idle from state %s", tap_state.name()));
          return;
        end
      endcase
    end
  endtask

  task automatic tap_goto_shift(input bit instruction);
    while (tap_state != (instruction ? SHIFT_IR : SHIFT_DR)) begin
      case (tap_state)
        TAP_RESET: tap_move(1'b0);
        TAP_IDLE, UPDATE_DR, UPDATE_IR: tap_move(1'b1);
        SELECT_DR: tap_move(instruction);
        SELECT_IR, CAPTURE_DR, CAPTURE_IR, EXIT1_DR, EXIT1_IR, EXIT2_DR, EXIT2_IR: tap_move(1'b0);
        PAUSE_DR, PAUSE_IR: tap_move(1'b1);
        default: tap_move(1'b0);
      endcase
      if (!instruction && tap_state inside {SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR}) begin
        fail("TAP driver: in the IR column while heading for Shift-DR");
        return;
      end
    end
  endtask

  // Shift length bits from Shift-xR, leave through Update-xR to Run-Test/Idle
  task automatic tap_shift(input logic [CHAIN_BITS-1:0] data_in, input int length, output logic [CHAIN_BITS-1:0] data_out);
    bit bit_out;
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [CHAIN_BITS-1:0] data_out;
    tap_goto_shift(1'b1);
    tap_shift(CHAIN_BITS'(instruction), 4, data_out);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(input logic [CHAIN_BITS-1:0] data_in, input int length, output logic [CHAIN_BITS-1:0] data_out);
    tap_goto_shift(1'b0);
    tap_shift(data_in, length, data_out);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    scan_ir(instruction, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic check_idcode(string what);
    logic [CHAIN_BITS-1:0] data_out;
    scan_dr('0, 32, data_out);
    if (data_out[31:0] !== IDCODE) fail($sformatf("%s: IDCODE %h, expected %h", what, data_out[31:0], IDCODE));
  endtask

  // 1687 network: SEQ nearest tdo, then SIB 7 down to SIB 0, each followed by its open partition register
  function automatic int ijtag_length(logic [NUM_RANKS-1:0] open_mask);
    int length = SEQ_BITS;
    for (int partition = 0; partition < NUM_RANKS; partition++) begin
      length += 1 + (open_mask[partition] ? PARTITION_REGISTER_BITS : 0);
    end
    return length;
  endfunction

  task automatic ijtag_scan(input logic [NUM_RANKS-1:0] new_open, input logic [NUM_RANKS-1:0] partition_start,
                            input bit start_all, output ijtag_capture_t capture);
    logic [CHAIN_BITS-1:0] data_in;
    logic [CHAIN_BITS-1:0] data_out;
    int position;
    int length;
    bit fresh;

    // Entering Shift-DR from Pause-DR skips Capture-DR, so the bits out are not a capture
    fresh = tap_state inside {TAP_RESET, TAP_IDLE, SELECT_DR, UPDATE_DR, UPDATE_IR};
    data_in = '0;
    data_in[0] = start_all;
    position = SEQ_BITS;
    for (int partition = NUM_RANKS - 1; partition >= 0; partition--) begin
      data_in[position] = new_open[partition];
      if (sib_open[partition]) data_in[position + 1] = partition_start[partition];
      position += 1 + (sib_open[partition] ? PARTITION_REGISTER_BITS : 0);
    end
    length = position;
    scan_dr(data_in, length, data_out);

    capture.seq_start = data_out[0];
    capture.done_all = data_out[1];
    capture.pass_all = data_out[2];
    capture.seq_zero = data_out[3];
    position = SEQ_BITS;
    for (int partition = NUM_RANKS - 1; partition >= 0; partition--) begin
      capture.start[partition] = 1'b0;
      capture.done[partition] = 1'b0;
      capture.fail[partition] = '0;
      if (sib_open[partition]) begin
        capture.start[partition] = data_out[position + 1];
        capture.done[partition] = data_out[position + 2];
        capture.fail[partition] = data_out[position + 3 +: MACROS_PER_PARTITION];
      end
      position += 1 + (sib_open[partition] ? PARTITION_REGISTER_BITS : 0);
    end
    if (fresh && capture.seq_zero !== 1'b0) fail("SEQ bit 3 captured as 1");
    sib_open = new_open;
  endtask

  // Shift a marker through the network: it must come out after exactly the network's length
  task automatic ijtag_check_length(string what);
    logic [CHAIN_BITS-1:0] data_in;
    logic [CHAIN_BITS-1:0] data_out;
    logic [7:0] marker;
    int length;
    length = ijtag_length(sib_open);
    marker = 8'(random32()) | 8'h81;
    data_in = '0;
    data_in[7:0] = marker;
    // Bits 8 and up end in the network; keep the SIBs as they are and every start bit low
    for (int partition = NUM_RANKS - 1, position = SEQ_BITS; partition >= 0; partition--) begin
      data_in[8 + position] = sib_open[partition];
      position += 1 + (sib_open[partition] ? PARTITION_REGISTER_BITS : 0);
    end
    scan_dr(data_in, length + 8, data_out);
    if (data_out[length +: 8] !== marker) begin
      fail($sformatf("%s: marker %h came out as %h after %0d bits", what, marker, data_out[length +: 8], length));
    end
  endtask

  // Random walk through the TAP that never reaches Test-Logic-Reset or an update state
  task automatic tap_random_walk(int steps);
    bit mode;
    bit ignored;
    for (int step = 0; step < steps; step++) begin
      mode = random32() & 1;
      if (tap_next(tap_state, mode) inside {TAP_RESET, UPDATE_DR, UPDATE_IR}) mode = !mode;
      tap_step(mode, random32() & 1, ignored);
    end
    repeat (3) tap_step(1'b0, random32() & 1, ignored);
  endtask

  // BIST status over the register port
  task automatic wait_bist_done(input logic [NUM_RANKS-1:0] partitions, input int timeout, input string what);
    logic [31:0] value;
    longint start = cycle;
    bit all_done;
    while (1) begin
      all_done = 1;
      for (int partition = 0; partition < NUM_RANKS; partition++) begin
        if (partitions[partition]) begin
          reg_read(ADDRESS_BIST_RESULT + 12'(4 * partition), value);
          if (!value[BIST_RESULT_DONE]) all_done = 0;
          if (!all_done) break;
        end
      end
      if (all_done) break;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: BIST not done after %0d cycles", what, timeout));
        finish_run();
      end
      wait_core_cycles(200);
    end
  endtask

  function automatic logic [MACROS_PER_PARTITION-1:0] expected_fail(int partition);
    return stuck_macros[partition];
  endfunction

  task automatic check_bist_results(input logic [NUM_RANKS-1:0] partitions, input string what);
    logic [31:0] expected;
    for (int partition = 0; partition < NUM_RANKS; partition++) begin
      expected = partitions[partition] ? (32'h1 << BIST_RESULT_DONE) | 32'(expected_fail(partition)) : 32'h0;
      reg_expect(ADDRESS_BIST_RESULT + 12'(4 * partition), expected, $sformatf("%s, BIST_RESULT %0d", what, partition));
    end
  endtask

  // Power-up: cfg and core resets, then the TAP reset while the core leaves reset so BIST is armed
  task automatic power_up(bit tap_reset_at_release);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_fall_cycle = 0;
    core_reset_fall_time = 0;
    cfg_reset_fall_time = 0;
    wait_cfg_cycles(RESET_CFG_CYCLES + 2);
    cfg_rst_n = 1'b1;
    cfg_release_time = $realtime;
    wait_cfg_cycles(CFG_RESET_SETTLE);
    cfg_checks_on = 1'b1;
    if (tap_reset_at_release) begin
      fork
        tap_reset();
        begin
          wait_core_cycles(RESET_CORE_CYCLES);
          core_reset_release(0);
        end
      join
      repeat (2) tap_move(1'b1);
      tap_move(1'b0);
    end else begin
      wait_core_cycles(RESET_CORE_CYCLES);
      core_reset_release(0);
    end
    wait_links_released();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "skew": test_skew();
      "ready_random": test_ready_random();
      "same_cycle": test_same_cycle();
      "drops": test_drops();
      "single": test_single();
      "registers": test_registers();
      "bist": test_bist();
      "tap_random": test_tap_random();
      "resets": test_resets();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  endtask

  // Drain rate over the steady part of a run
  function automatic real drain_tbps(string what);
    longint start = -1;
    longint stop = -1;
    longint window;
    longint beats = 0;
    int offset;
    real rate;
    for (int link = 0; link < NUM_RANKS; link++) begin
      if (first_transfer_cycle[link] > start) start = first_transfer_cycle[link];
      if (stop < 0 || last_transfer_cycle[link] < stop) stop = last_transfer_cycle[link];
    end
    start += 64;
    stop -= 64;
    window = stop - start;
    for (longint index = start; index < stop; index++) begin
      offset = int'(index) - int'(record_base);
      beats += transfers_at[offset];
    end
    rate = real'(beats) * BEAT_BITS / (real'(window) * period_ns) / 1000.0;
    $display("%s: %0d beats in %0d cycles from cycle %0d, %0.3f beats per cycle and link", what, beats, window, start,
             real'(beats) / real'(window) / NUM_RANKS);
    if (window < 2000) fail($sformatf("%s: steady window of %0d cycles is shorter than 2000", what, window));
    return rate;
  endfunction

  task automatic start_recording();
    recording = 1'b1;
    record_base = cycle;
    transfers_at.delete();
    for (int link = 0; link < NUM_RANKS; link++) begin
      first_transfer_cycle[link] = -1;
      last_transfer_cycle[link] = -1;
    end
  endtask

  // Sustained destination-rotating workload, then the chunk-major and shuffled orders
  task automatic test_workload();
    real rate;
    real target;
    power_up(1'b1);
    set_sinks(READY_HIGH, 100);
    start_recording();
    queue_traffic(40, traffic_id(), ORDER_ROTATING);
    wait_drained(20000, "workload");
    recording = 1'b0;
    rate = drain_tbps("workload");
    $display("FIGURE drain_tbps %0.4f", rate);
    // The target scales with the clock when a run uses another period
    target = TARGET_DRAIN_TBPS * RATED_PERIOD_NS / period_ns;
    if (rate < target) fail($sformatf("drain rate %0.4f Tb/s is below %0.4f Tb/s", rate, target));
    check_drop_counters("workload");
    check_ecc_counters_zero("workload");
    reg_expect(ADDRESS_STATUS, 32'h1, "workload, STATUS");

    // Chunk-major order, then shuffled order with bursts on the egress links
    start_recording();
    queue_traffic(36, traffic_id(), ORDER_CHUNK_MAJOR);
    wait_drained(40000, "chunk-major");
    recording = 1'b0;
    rate = drain_tbps("chunk-major");
    $display("FIGURE chunk_major_drain_tbps %0.4f", rate);

    set_sinks(READY_BURSTS, 70);
    queue_traffic(8, traffic_id(), ORDER_SHUFFLED);
    wait_drained(20000, "shuffled");
    check_drop_counters("chunk-major");
    check_ecc_counters_zero("chunk-major");
  endtask

  // Skewed sources with IDs wrapping past 127, one slow source holding old columns open, then a late last beat
  // that completes a column while a younger column in the same bank is being written
  task automatic test_skew();
    id_t first_id;
    power_up(1'b1);
    set_sinks(READY_BURSTS, 80);
    first_id = id_t'(120 + random_below(6));
    for (int source = 0; source < NUM_RANKS; source++) begin
      send_percent[source] = 50 + random_below(51);
      for (int index = 0; index < 14; index++) begin
        queue_collective(source, first_id + id_t'(index), ORDER_ROTATING, -1, index == 0 ? cycle + longint'(37 * source) : 0);
      end
    end
    wait_drained(30000, "skewed sources");

    // Six or more columns open per partition, so banks hold two live columns when the oldest drains
    set_sinks(READY_HIGH, 100);
    set_senders(100, 1);
    send_interval[7] = 5;
    queue_traffic(8, first_id + id_t'(14), ORDER_ROTATING);
    wait_drained(30000, "slow source");
    set_senders(100, 1);
    test_bank_collision(first_id + id_t'(22));
    test_full_table();
    check_drop_counters("skew");
    check_ecc_counters_zero("skew");
  endtask

  // The lagging source holds back its last beat of the oldest of five collectives. That beat goes to one
  // partition, where all five columns stay incomplete and none drains, so the round-robin bank choice puts
  // the fifth in the bank of the first. The beat is released while the fifth is being written there, one
  // cycle later in each step, which moves the drain's first read across the younger column's writes.
  task automatic test_bank_collision(id_t first_id);
    beat_queue_t beats;
    header_t held_header;
    id_t oldest;
    id_t younger;
    int lagging;
    int target;
    int younger_sent;
    int scanned;
    int incomplete;
    int relative;
    int earlier;
    int later;
    int unsigned received_before [NUM_RANKS];
    longint lagging_arrival;
    longint younger_first;
    longint start;
    a2a_column open_columns [int unsigned];
    string pattern;

    set_sinks(READY_HIGH, 100);
    set_senders(100, 1);
    lagging = NUM_RANKS - 1;
    for (int step = 0; step < COLLISION_STEPS; step++) begin
      oldest = first_id + id_t'(COLLISION_COLUMNS * step);
      younger = oldest + id_t'(COLLISION_COLUMNS - 1);
      foreach (received_before[link]) received_before[link] = received[link];
      sent_log.delete();
      logging_sends = 1'b1;

      // Five collectives from every source, the lagging source's last beat of the first held
      for (int source = 0; source < NUM_RANKS; source++) begin
        for (int index = 0; index < COLLISION_COLUMNS; index++) begin
          beats = traffic.collective(source, oldest + id_t'(index), ORDER_ROTATING, -1, index == 0 ? cycle + 2 : 0);
          if (source == lagging && index == 0) begin
            beats[COLUMN_BEATS - 1].not_before = '1;
            held_header = beats[COLUMN_BEATS - 1].header;
          end
          foreach (beats[k]) ingress_queue[source].push_back(beats[k]);
        end
      end
      next_id = oldest + id_t'(COLLISION_COLUMNS);
      target = int'(header_beat(held_header)) / BEATS_PER_CHUNK;

      // Wait until the younger column is well into its writes at the target
      start = cycle;
      younger_sent = 0;
      scanned = 0;
      while (younger_sent < COLLISION_RELEASE_AFTER) begin
        @(negedge core_clk);
        for (; scanned < sent_log.size(); scanned++) begin
          if (header_id(sent_log[scanned].header) == younger && header_beat(sent_log[scanned].header) / BEATS_PER_CHUNK == target) younger_sent++;
        end
        if (cycle - start > 2000) begin
          fail($sformatf("bank collision %0d: ID %0d never reached partition %0d", step, younger, target));
          finish_run();
        end
      end

      // All five columns open at the target, so nothing drains there yet
      open_columns = model.columns[target];
      incomplete = 0;
      foreach (open_columns[index]) begin
        if (open_columns[index].filled != COLUMN_BEATS) incomplete++;
      end
      if (incomplete != COLLISION_COLUMNS || open_columns.size() != COLLISION_COLUMNS) begin
        fail($sformatf("bank collision %0d: %0d columns at partition %0d, %0d incomplete, before the late beat", step,
                       open_columns.size(), target, incomplete));
      end
      if (ingress_queue[lagging].size() == 0 || ingress_queue[lagging][0].header != held_header) begin
        fail($sformatf("bank collision %0d: held beat is not at the head of link %0d", step, lagging));
        finish_run();
      end
      ingress_queue[lagging][0].not_before = cycle + longint'(step + 1);
      wait_drained(20000, "bank collision");
      logging_sends = 1'b0;

      // Arrivals at the target relative to the late beat; the far half of the spine adds a cycle
      lagging_arrival = -1;
      younger_first = -1;
      foreach (sent_log[index]) begin
        if (sent_log[index].link == lagging && sent_log[index].header == held_header) begin
          lagging_arrival = longint'(sent_log[index].cycle) + ((lagging < NUM_RANKS / 2) != (target < NUM_RANKS / 2));
        end
      end
      earlier = 0;
      later = 0;
      pattern = "";
      foreach (sent_log[index]) begin
        if (header_id(sent_log[index].header) == younger && header_beat(sent_log[index].header) / BEATS_PER_CHUNK == target) begin
          relative = int'(longint'(sent_log[index].cycle) + ((sent_log[index].link < NUM_RANKS / 2) != (target < NUM_RANKS / 2))
                          - lagging_arrival);
          if (younger_first < 0) younger_first = longint'(sent_log[index].cycle);
          if (relative < 0) earlier++;
          if (relative > 0) later++;
          if (relative >= -4 && relative <= 4) pattern = {pattern, $sformatf(" %0d", relative)};
        end
      end
      $display("bank collision %0d: source %0d completes ID %0d at partition %0d in cycle %0d, ID %0d open in the same bank since its first beat in cycle %0d, %0d beats in and %0d to come, beats of ID %0d within 4 cycles:%s",
               step, lagging, oldest, target, lagging_arrival, younger, younger_first, earlier, later, younger, pattern);
      if (earlier == 0 || later == 0) fail($sformatf("bank collision %0d: the late beat does not fall inside the writes of ID %0d", step, younger));

      // Every beat out exactly once; the model has checked order and data
      for (int link = 0; link < NUM_RANKS; link++) begin
        if (received[link] - received_before[link] != COLLISION_COLUMNS * COLUMN_BEATS) begin
          fail($sformatf("bank collision %0d: egress%0d gave %0d beats, expected %0d", step, link, received[link] - received_before[link],
                         COLLISION_COLUMNS * COLUMN_BEATS));
        end
      end
    end
  endtask

  // One source holds back while the others run ahead until every slot of every partition holds an open column
  // and no more collectives fit. Released, the lagging source completes the columns oldest first, and the
  // collectives beyond the sixteenth take the slots as they are freed.
  task automatic test_full_table();
    id_t first_id;
    int lagging;
    int queued [NUM_RANKS];
    int unsigned received_before [NUM_RANKS];
    int sent;
    longint start;
    bit quiet;
    set_sinks(READY_BURSTS, 80);
    set_senders(100, 1);
    for (int round = 0; round < FULL_TABLE_ROUNDS; round++) begin
      first_id = traffic_id();
      lagging = random_below(NUM_RANKS);
      foreach (received_before[link]) received_before[link] = received[link];
      for (int source = 0; source < NUM_RANKS; source++) begin
        for (int index = 0; index < FULL_TABLE_COLLECTIVES; index++) begin
          queue_collective(source, first_id + id_t'(index), ORDER_ROTATING, -1, (source == lagging && index == 0) ? '1 : 0);
        end
        queued[source] = ingress_queue[source].size();
      end

      // Wait until the other sources have sent nothing for 100 cycles
      start = cycle;
      do begin
        wait_core_cycles(20);
        quiet = (cycle > start + 200);
        for (int source = 0; source < NUM_RANKS; source++) begin
          if (source != lagging && cycle < last_send_cycle[source] + 100) quiet = 0;
        end
        if (cycle - start > 4000) begin
          fail($sformatf("full table %0d: sources still sending after %0d cycles", round, cycle - start));
          finish_run();
        end
      end while (!quiet);

      // Sixteen whole collectives went in, and the beats of the next wait for a slot
      for (int source = 0; source < NUM_RANKS; source++) begin
        if (source == lagging) continue;
        sent = queued[source] - ingress_queue[source].size();
        if (sent < TABLE_SLOTS * COLUMN_BEATS || sent >= (TABLE_SLOTS + 1) * COLUMN_BEATS) begin
          fail($sformatf("full table %0d: source %0d sent %0d beats with source %0d held back, expected %0d collectives and part of the next",
                         round, source, sent, lagging, TABLE_SLOTS));
        end
      end
      for (int link = 0; link < NUM_RANKS; link++) begin
        if (received[link] != received_before[link]) fail($sformatf("full table %0d: egress%0d sent a beat of an incomplete column", round, link));
      end

      if (verbose) $display("full table %0d: source %0d held back, others quiet after %0d cycles", round, lagging, cycle - start);
      start = cycle;
      ingress_queue[lagging][0].not_before = cycle;
      wait_drained(30000, "full table");
      if (verbose) $display("full table %0d: drained %0d cycles after the release", round, cycle - start);
      for (int link = 0; link < NUM_RANKS; link++) begin
        if (received[link] - received_before[link] != FULL_TABLE_COLLECTIVES * COLUMN_BEATS) begin
          fail($sformatf("full table %0d: egress%0d gave %0d beats, expected %0d", round, link, received[link] - received_before[link],
                         FULL_TABLE_COLLECTIVES * COLUMN_BEATS));
        end
      end
    end
  endtask

  // egress_ready random in every cycle
  task automatic test_ready_random();
    power_up(1'b1);
    set_sinks(READY_RANDOM, 50);
    ready_percent[1] = 90;
    ready_percent[6] = 15;
    set_senders(85, 1);
    queue_traffic(12, traffic_id(), ORDER_ROTATING);
    wait_drained(40000, "random ready");
    check_drop_counters("random ready");
  endtask

  // All eight first beats of a new ID meet in one partition
  task automatic test_same_cycle();
    id_t id;
    longint unsigned start;
    int target;
    int mode;
    bit far;
    power_up(1'b1);
    set_sinks(READY_HIGH, 100);
    id = id_t'(random32());
    for (int index = 0; index < 16; index++) begin
      while (!(queues_empty() && credits_home())) @(negedge core_clk);
      target = index % NUM_RANKS;
      mode = index / NUM_RANKS;
      start = cycle + 2;
      for (int source = 0; source < NUM_RANKS; source++) begin
        // Mode 1 sends the far half one cycle early so all eight meet at the partition
        far = (source < NUM_RANKS / 2) != (target < NUM_RANKS / 2);
        queue_collective(source, id, ORDER_ROTATING, target, (mode == 1 && !far) ? start + 1 : start);
      end
      id = id + 1'b1;
    end
    wait_drained(20000, "same-cycle misses");

    // Half the sources one collective ahead: misses on two IDs meet in one cycle
    set_senders(100, 1);
    for (int index = 0; index < 6; index++) begin
      for (int source = 0; source < NUM_RANKS; source++) begin
        queue_collective(source, id + id_t'(index), ORDER_ROTATING, index % NUM_RANKS,
                         (index == 0 && source >= NUM_RANKS / 2) ? cycle + 66 : 0);
      end
    end
    wait_drained(20000, "misses on two IDs");
    check_drop_counters("same cycle");
  endtask

  // Repeated, late and out-of-sequence beats among good traffic
  task automatic test_drops();
    id_t id;
    position_list_t positions;
    int unsigned index;
    int kind;
    header_t header;
    power_up(1'b1);
    set_sinks(READY_BURSTS, 75);

    // First beat after reset with a wrong source field must not set the ID
    queue_beat(0, make_header(id_t'(random32()), 3, 5), random_beat(), 0);
    id = id_t'(random32());
    for (int collective = 0; collective < 10; collective++) begin
      for (int source = 0; source < NUM_RANKS; source++) begin
        index = traffic.next_index(source);
        positions = traffic.positions(source, ORDER_SHUFFLED, -1);
        foreach (positions[k]) begin
          queue_beat(source, make_header(id, source, positions[k]), traffic.data(source, index, positions[k]), 0);
          if (random_below(100) < 6) begin
            kind = random_below(5);
            case (kind)
              0: header = make_header(id, source, positions[random_below(k + 1)]);
              1: header = make_header(id - 1'b1, source, random_below(64));
              2: header = make_header(k == 63 ? id + 2'd2 : id + 1'b1, source, random_below(64));
              3: header = make_header(id + id_t'(3 + random_below(120)), source, random_below(64));
              default: header = make_header(id, (source + 1 + random_below(7)) % NUM_RANKS, positions[random_below(64)]);
            endcase
            queue_beat(source, header, random_beat(), 0);
          end
        end
      end
      id = id + 1'b1;
      if (collective == 4) begin
        wait_drained(20000, "drops, first half");
        check_drop_counters("drops, first half");
        for (int link = 0; link < NUM_RANKS; link += 2) begin
          reg_write_word(ADDRESS_DROP_COUNT + 12'(4 * link), random32());
          model.clear_drop_count(link);
        end
        check_drop_counters("drops, after clearing even links");
      end
    end
    wait_drained(20000, "drops");
    check_drop_counters("drops");
    $display("drops per link: %0d %0d %0d %0d %0d %0d %0d %0d", model.drop_count[0], model.drop_count[1], model.drop_count[2],
             model.drop_count[3], model.drop_count[4], model.drop_count[5], model.drop_count[6], model.drop_count[7]);
    for (int link = 0; link < NUM_RANKS; link++) begin
      if (model.drop_count[link] == 0) fail($sformatf("drops: link %0d saw no drops", link));
    end
  endtask

  // One collective at a time into an idle engine, latency pin to pin
  task automatic test_single();
    id_t id;
    longint latency;
    longint near_latency = -1;
    longint far_latency = -1;
    int last_source;
    string latencies = "";
    longint unsigned data_accesses;
    longint unsigned check_accesses;
    power_up(1'b1);
    set_sinks(READY_HIGH, 100);
    id = id_t'(random32());
    for (int trial = 0; trial < 6; trial++) begin
      for (int link = 0; link < NUM_RANKS; link++) first_valid_cycle[link] = -1;
      data_accesses = fakeram_256x128_hooks::accesses;
      check_accesses = fakeram7_256x32_hooks::accesses;
      for (int source = 0; source < NUM_RANKS; source++) begin
        // From trial 2 on, one source comes last into every partition
        queue_collective(source, id, trial == 1 ? ORDER_SHUFFLED : ORDER_ROTATING, -1,
                         (trial >= 2 && source == trial) ? cycle + 40 : cycle + 2);
      end
      wait_drained(5000, "single collective");
      for (int partition = 0; partition < NUM_RANKS; partition++) begin
        // A beat driven after edge n is at the pins in cycle n, and so is an egress beat seen after edge n
        latency = first_valid_cycle[partition] - last_beat_to[partition];
        if (trial == 0) latencies = {latencies, $sformatf(" %0d", latency)};
        if (trial == 0) begin
          // Rotating order: the last beat into partition d comes from source d + 1
          last_source = (partition + 1) % NUM_RANKS;
          if ((last_source < NUM_RANKS / 2) == (partition < NUM_RANKS / 2)) begin
            if (latency > near_latency) near_latency = latency;
          end else begin
            if (latency > far_latency) far_latency = latency;
          end
        end
      end
      id = id + 1'b1;
      wait_core_cycles(20);
      check_macro_accesses(data_accesses, check_accesses, 2 * NUM_RANKS * COLUMN_BEATS, $sformatf("single collective %0d", trial));
    end
    for (int partition = 0; partition < NUM_RANKS; partition++) begin
      check_bank_contention(id, partition);
      id = id + 1'b1;
    end
    $display("last ingress beat to first egress beat, partitions 0 to 7:%s", latencies);
    $display("last ingress beat to first egress beat: %0d cycles on the near path, %0d on the far path", near_latency, far_latency);
    $display("FIGURE ingress_egress_latency_cycles %0d", far_latency);
    check_drop_counters("single");
  endtask

  // Every source sends its chunk of one partition first (a collective's beats may come in any order) and holds
  // the rest, so the heads of all eight sources wait on the bank of one column. A waiting head keeps its slot
  // until it is granted, so the bank takes one word a cycle. Nothing else accesses a macro meanwhile, since the
  // column can't drain before its last write.
  task automatic check_bank_contention(id_t id, int partition);
    int unsigned index;
    int position;
    longint unsigned accesses_before;
    longint unsigned written;
    longint first = -1;
    longint start;
    for (int source = 0; source < NUM_RANKS; source++) begin
      index = traffic.next_index(source);
      for (int k = 0; k < COLUMN_BEATS; k++) begin
        position = (partition * BEATS_PER_CHUNK + k) % COLUMN_BEATS;
        queue_beat(source, make_header(id, source, position), traffic.data(source, index, position),
                   k == 0 ? cycle + 2 : k == BEATS_PER_CHUNK ? '1 : 0);
      end
    end

    // Two data macros take each bank word
    accesses_before = fakeram_256x128_hooks::accesses;
    start = cycle;
    written = 0;
    while (written < COLUMN_BEATS) begin
      @(negedge core_clk);
      written = (fakeram_256x128_hooks::accesses - accesses_before) / 2;
      if (first < 0 && written > 0) first = cycle;
      if (cycle - start > 2000) begin
        fail($sformatf("bank contention: %0d of %0d words written at partition %0d", written, COLUMN_BEATS, partition));
        finish_run();
      end
    end
    $display("bank contention: %0d words written at partition %0d in %0d cycles", written, partition, cycle - first + 1);
    if (cycle - first + 1 != COLUMN_BEATS) begin
      fail($sformatf("bank contention: %0d words written at partition %0d in %0d cycles, expected one a cycle", written, partition, cycle - first + 1));
    end

    for (int source = 0; source < NUM_RANKS; source++) ingress_queue[source][0].not_before = cycle;
    wait_drained(5000, "bank contention");
  endtask

  // Each beat is written once and read once, as one word of one bank, and idle macros stay disabled, so
  // the macros of an idle engine draw no access power
  task automatic check_macro_accesses(input longint unsigned data_before, input longint unsigned check_before,
                                      input int bank_words, input string what);
    longint unsigned data_accesses;
    longint unsigned check_accesses;
    data_accesses = fakeram_256x128_hooks::accesses - data_before;
    check_accesses = fakeram7_256x32_hooks::accesses - check_before;
    if (data_accesses != 2 * bank_words || check_accesses != bank_words) begin
      fail($sformatf("%s: %0d data macro and %0d check macro accesses for %0d bank words, expected %0d and %0d", what,
                     data_accesses, check_accesses, bank_words, 2 * bank_words, bank_words));
    end
  endtask

  // Register map, write-clear races, accesses around core reset
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] rdata;
    logic [11:0] address;
    bit acked;
    int drops_after_ack;
    int drops_after_request;
    longint drop_cycles [$];
    longint ack_cycle;
    power_up(1'b1);

    // Reset values of the map up to 0x13c, and a sample of unused addresses above
    reg_expect(ADDRESS_STATUS, 32'h1, "STATUS after reset");
    for (int word = 0; word < 80; word++) begin
      address = 12'(4 * word);
      if (address != ADDRESS_STATUS) begin
        if (!model.fixed_register(address, value)) value = 32'h0;
        reg_expect(address, value, "register after reset");
      end
    end
    for (int trial = 0; trial < 12; trial++) begin
      address = 12'h140 + 12'(4 * random_below(944));
      reg_expect(address, 32'h0, "unused address");
    end
    reg_expect(12'hffc, 32'h0, "unused address");

    // SCRATCH patterns, byte address bits ignored, back-to-back accesses
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reg_write_word(ADDRESS_SCRATCH, 32'h1 << bit_index);
      reg_expect(ADDRESS_SCRATCH, 32'h1 << bit_index, "SCRATCH walking one");
    end
    reg_write_word(ADDRESS_SCRATCH | 12'h3, 32'hffff_ffff);
    reg_expect(ADDRESS_SCRATCH | 12'h1, 32'hffff_ffff, "SCRATCH with address bits 1:0 set");
    reg_expect(ADDRESS_ID | 12'h2, DESIGN_ID, "ID with address bit 1 set");
    value = 32'hffff_ffff;

    // Writes to read-only and unused addresses are ignored
    reg_write_word(ADDRESS_ID, 32'h0);
    reg_write_word(ADDRESS_STATUS, 32'hffff_ffff);
    for (int partition = 0; partition < NUM_RANKS; partition++) begin
      reg_write_word(ADDRESS_BIST_RESULT + 12'(4 * partition), 32'hffff_ffff);
    end
    reg_write_word(12'h00c, 32'hffff_ffff);
    reg_write_word(12'h200, 32'hffff_ffff);
    reg_expect(ADDRESS_ID, DESIGN_ID, "ID after write");
    reg_expect(ADDRESS_STATUS, 32'h1, "STATUS after write");
    reg_expect(12'h00c, 32'h0, "unused address after write");
    reg_expect(12'h200, 32'h0, "unused address after write");
    reg_expect(ADDRESS_SCRATCH, value, "SCRATCH after writes elsewhere");
    for (int partition = 0; partition < NUM_RANKS; partition++) begin
      reg_expect(ADDRESS_BIST_RESULT + 12'(4 * partition), 32'h0, "BIST_RESULT after write");
    end

    // A request in the cycle of reg_ack starts the next access
    fork
      reg_access(1'b0, ADDRESS_SCRATCH, '0, rdata, acked, 40);
      begin
        @(reg_request_event);
        while (reg_ack !== 1'b1) @(negedge cfg_clk);
        reg_access(1'b0, ADDRESS_ID, '0, value, acked, 40, 1'b1);
        if (!acked || value !== DESIGN_ID) fail($sformatf("access in the cycle of reg_ack: acked %0d, data %h", acked, value));
      end
    join
    if (rdata !== 32'hffff_ffff) fail($sformatf("first of two back-to-back reads returned %h", rdata));
    value = random32();
    reg_write_word(ADDRESS_SCRATCH, value);

    // A request while one is outstanding is ignored
    fork
      reg_access(1'b0, ADDRESS_SCRATCH, '0, rdata, acked, 400);
      begin
        @(reg_request_event);
        wait_cfg_cycles(2);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = ADDRESS_SCRATCH;
        reg_wdata = ~value;
        @(negedge cfg_clk);
        reg_req = 1'b0;
      end
    join
    if (!acked || rdata !== value) fail($sformatf("read with a second request pending: acked %0d, data %h", acked, rdata));
    wait_cfg_cycles(20);
    reg_expect(ADDRESS_SCRATCH, value, "SCRATCH after an ignored request");

    // Each drop counter separately: link n drops n + 1 beats
    for (int link = 0; link < NUM_RANKS; link++) begin
      for (int beat = 0; beat <= link; beat++) begin
        queue_beat(link, make_header(id_t'(beat), (link + 1) % NUM_RANKS, beat), random_beat(), 0);
      end
    end
    wait_drained(2000, "wrong-source beats");
    check_drop_counters("one to eight drops");
    reg_write_word(ADDRESS_DROP_COUNT + 12'(4 * 5), 32'h0);
    model.clear_drop_count(5);
    check_drop_counters("DROP_COUNT 5 cleared");

    // Write-clear racing a drop in every cycle
    for (int trial = 0; trial < 3; trial++) begin
      drop_cycles.delete();
      for (int beat = 0; beat < 120; beat++) begin
        queue_beat(2, make_header(id_t'(beat), 6, beat % 64), random_beat(), 0);
      end
      fork
        begin
          wait_core_cycles(20 + 13 * trial);
          reg_write_word(ADDRESS_DROP_COUNT + 12'(4 * 2), 32'h0);
          ack_cycle = cycle;
        end
        begin
          longint sent_before;
          while (ingress_queue[2].size() > 0) begin
            sent_before = ingress_queue[2].size();
            @(negedge core_clk);
            if (ingress_queue[2].size() < sent_before) drop_cycles.push_back(cycle);
          end
        end
      join
      wait_drained(2000, "write-clear race");
      drops_after_ack = 0;
      drops_after_request = 0;
      foreach (drop_cycles[index]) begin
        if (drop_cycles[index] >= ack_cycle) drops_after_ack++;
        if (drop_cycles[index] + 16 >= reg_request_cycle) drops_after_request++;
      end
      reg_read(ADDRESS_DROP_COUNT + 12'(4 * 2), value);
      if (value < drops_after_ack || value > drops_after_request) begin
        fail($sformatf("DROP_COUNT 2 after a racing clear reads %0d, expected %0d to %0d", value, drops_after_ack, drops_after_request));
      end
      reg_write_word(ADDRESS_DROP_COUNT + 12'(4 * 2), 32'h0);
      model.clear_drop_count(2);
    end
    check_drop_counters("after the races");

    // Accesses while the core is in reset wait for it, then complete once
    core_reset_assert();
    fork
      begin
        reg_access(1'b1, ADDRESS_SCRATCH, 32'h5a5a_0ff0, rdata, acked, 2000);
        if (!acked) fail("write during core reset not acknowledged");
        else if (reg_ack_time < core_release_time) fail("write during core reset acknowledged before the reset ended");
        reg_access(1'b0, ADDRESS_ID, '0, rdata, acked, 2000);
        if (!acked || rdata !== DESIGN_ID) fail($sformatf("ID read after core reset: acked %0d, data %h", acked, rdata));
      end
      begin
        wait_core_cycles(200);
        core_reset_release(0);
      end
    join
    reg_expect(ADDRESS_SCRATCH, 32'h5a5a_0ff0, "SCRATCH written during core reset");
    wait_links_released();

    // An access in the first cfg cycle after core reset sees the links still held off
    core_reset_assert();
    wait_core_cycles(RESET_CORE_CYCLES);
    @(negedge cfg_clk);
    core_reset_release(0);
    reg_read(ADDRESS_STATUS, value);
    if (value !== 32'h0) fail($sformatf("STATUS in the first cycle after core reset reads %h, expected 0", value));
    reg_expect(ADDRESS_SCRATCH, 32'h0, "SCRATCH after core reset");
    wait_links_released();
    reg_expect(ADDRESS_STATUS, 32'h1, "STATUS after the hold-off");
    check_drop_counters("after core reset");

    check_mixed_ecc_beats();
  endtask

  // A beat with a corrected word and an uncorrectable one counts only as
  // uncorrectable. Cells stuck at 1 in every bank (bit 5 of word 0, bits 5
  // and 6 of word 2) meet beats whose word 0 has a 0 at bit 5, and whose word
  // 2 has 0s at bits 5 and 6 in even chunk beats and 1s in odd ones, so in
  // each partition 32 beats are corrected alone and 32 have both kinds.
  bit mixed_ecc_beats = 1'b0;

  task automatic check_mixed_ecc_beats();
    beat_queue_t beats;
    id_t id;
    int position;
    bit even;
    string what;
    what = "beats with corrected and uncorrectable words";
    set_sinks(READY_HIGH, 100);
    set_senders(100, 1);
    for (int partition = 0; partition < NUM_RANKS; partition++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int form = 0; form < 2; form++) begin
          fakeram_256x128_hooks::stuck_ones[macro_name(partition, 3 * bank, form)] = 128'h20;
          fakeram_256x128_hooks::stuck_ones[macro_name(partition, 3 * bank + 1, form)] = 128'h60;
        end
      end
      reg_write_word(ADDRESS_ECC_CORRECTED + 12'(4 * partition), 32'h0);
      reg_write_word(ADDRESS_ECC_UNCORRECTED + 12'(4 * partition), 32'h0);
    end
    fakeram_256x128_hooks::stuck_version++;
    mixed_ecc_beats = 1'b1;

    id = traffic_id();
    for (int source = 0; source < NUM_RANKS; source++) begin
      beats = traffic.collective(source, id, ORDER_ROTATING, -1, 0);
      foreach (beats[k]) begin
        position = int'(header_beat(beats[k].header));
        even = (position % 2 == 0);
        beats[k].data[5] = 1'b0;
        beats[k].data[128 + 5] = !even;
        beats[k].data[128 + 6] = !even;
        ingress_queue[source].push_back(beats[k]);
      end
    end
    id_known = 1'b1;
    next_id = id + 1'b1;
    wait_drained(20000, what);

    mixed_ecc_beats = 1'b0;
    clear_planted_faults();
    for (int partition = 0; partition < NUM_RANKS; partition++) begin
      reg_expect(ADDRESS_ECC_CORRECTED + 12'(4 * partition), 32'd32, $sformatf("%s, ECC_CORRECTED %0d", what, partition));
      reg_expect(ADDRESS_ECC_UNCORRECTED + 12'(4 * partition), 32'd32, $sformatf("%s, ECC_UNCORRECTED %0d", what, partition));
      reg_write_word(ADDRESS_ECC_CORRECTED + 12'(4 * partition), 32'h0);
      reg_write_word(ADDRESS_ECC_UNCORRECTED + 12'(4 * partition), 32'h0);
    end
  endtask

  // BIST from the TAP: one partition, then all; with +sram_stuck exactly one macro fails
  task automatic test_bist();
    ijtag_capture_t capture;
    logic [CHAIN_BITS-1:0] data_out;
    bit pass;
    int target;
    logic [NUM_RANKS-1:0] starts;
    power_up(1'b1);
    pass = (stuck_count == 0);

    target = stuck_partition >= 0 ? stuck_partition : 2;
    starts = NUM_RANKS'(1) << target;

    // Every macro failing: all partitions from start_all at once, as the other runs cover the rest
    if (stuck_count > 1) begin
      starts = '0;
      load_instruction(IR_IJTAG);
      march_window_open();
      ijtag_scan('1, starts, 1'b1, capture);
    end else begin
      // IDCODE is selected from Test-Logic-Reset; BYPASS for its own code and unused ones
      check_idcode("IDCODE after TAP reset");
      load_instruction(IR_BYPASS);
      scan_dr(CHAIN_BITS'(8'b1011_0011), 9, data_out);
      if (data_out[8:0] !== {8'b1011_0011, 1'b0}) fail($sformatf("BYPASS shifted out %b", data_out[8:0]));
      load_instruction(4'b0110);
      scan_dr(CHAIN_BITS'(8'b0110_1101), 9, data_out);
      if (data_out[8:0] !== {8'b0110_1101, 1'b0}) fail($sformatf("unused instruction shifted out %b", data_out[8:0]));
      load_instruction(IR_IDCODE);
      check_idcode("IDCODE instruction");

      // Network lengths with the SIBs closed and open
      load_instruction(IR_IJTAG);
      ijtag_check_length("1687 network, SIBs closed");
      ijtag_scan('1, '0, 1'b0, capture);
      if (capture.done_all !== 1'b0 || capture.pass_all !== 1'b0 || capture.seq_start !== 1'b0) fail("SEQ capture before BIST");
      ijtag_check_length("1687 network, SIBs open");
      ijtag_scan('1, '0, 1'b0, capture);
      for (int partition = 0; partition < NUM_RANKS; partition++) begin
        if (capture.done[partition] !== 1'b0 || capture.start[partition] !== 1'b0) fail($sformatf("partition %0d register before BIST", partition));
      end

      // One partition alone
      march_window_open();
      ijtag_scan('1, starts, 1'b0, capture);
      for (int partition = 0; partition < NUM_RANKS; partition++) begin
        if (capture.done[partition] !== 1'b0 || capture.start[partition] !== 1'b0) fail($sformatf("partition %0d register before BIST", partition));
      end
      wait_bist_done(NUM_RANKS'(1) << target, 60000, "one partition");
      march_window_close(1, "one partition");
      check_bist_results(NUM_RANKS'(1) << target, "one partition");
      reg_expect(ADDRESS_STATUS, 32'h1, "STATUS after one partition's BIST");

      // All partitions from start_all, with STATUS showing the run
      march_window_open();
      ijtag_scan('1, starts, 1'b1, capture);
      for (int partition = 0; partition < NUM_RANKS; partition++) begin
        if (capture.start[partition] !== (partition == target)) fail($sformatf("partition %0d start bit reads back %b", partition, capture.start[partition]));
        if (capture.done[partition] !== (partition == target)) fail($sformatf("partition %0d done bit %b after one partition's BIST", partition, capture.done[partition]));
      end
      if (capture.fail[target] !== expected_fail(target)) fail($sformatf("partition %0d fail bits %b", target, capture.fail[target]));
    end
    wait_bist_status(1'b1, 80000, "all partitions");
    march_window_close(NUM_RANKS, "all partitions");
    check_bist_results('1, "all partitions");
    reg_expect(ADDRESS_STATUS, pass ? 32'hd : 32'h5, "STATUS after BIST");
    ijtag_scan('0, starts, 1'b0, capture);
    if (capture.seq_start !== 1'b1 || capture.done_all !== 1'b1 || capture.pass_all !== pass) begin
      fail($sformatf("SEQ capture after BIST: start %b, done %b, pass %b", capture.seq_start, capture.done_all, capture.pass_all));
    end
    for (int partition = 0; partition < NUM_RANKS; partition++) begin
      if (capture.done[partition] !== 1'b1 || capture.fail[partition] !== expected_fail(partition)) begin
        fail($sformatf("partition %0d register after BIST: done %b, fail %b", partition, capture.done[partition], capture.fail[partition]));
      end
    end

    // Traffic after BIST, corrected where a macro has a stuck bit
    // With more than one failing macro two bad bits can meet in one code word, so traffic is left out
    if (stuck_count > 1) return;
    if (stuck_count == 1) test_bank_order();
    set_sinks(READY_BURSTS, 80);
    queue_traffic(8, traffic_id(), ORDER_ROTATING);
    wait_drained(20000, "traffic after BIST");
    check_drop_counters("after BIST");
    check_ecc_after_traffic("after BIST");

    // BIST requested in mid-traffic waits for the open columns, then runs
    if (stuck_count > 0) return;
    ijtag_scan('0, '0, 1'b0, capture);
    set_senders(80, 1);
    queue_traffic(14, traffic_id(), ORDER_ROTATING);
    wait_core_cycles(300);
    ijtag_scan('0, '0, 1'b1, capture);
    wait_bist_status(1'b1, 80000, "BIST during traffic");
    wait_drained(40000, "traffic around BIST");
    check_bist_results('1, "BIST during traffic");
    queue_traffic(4, traffic_id(), ORDER_ROTATING);
    wait_drained(20000, "traffic after the second BIST");
    check_drop_counters("after the second BIST");
    check_ecc_after_traffic("after the second BIST");
    test_planted_faults();
  endtask

  // March C- at the macro pins: while the window is open in an idle engine, each macro of a partition that
  // runs BIST must see exactly the 2,560 operations of March C- in order, one a cycle, and every other
  // macro must see no access at all
  task automatic march_window_open();
    fakeram_256x128_hooks::march_complete = 0;
    fakeram_256x128_hooks::march_untouched = 0;
    fakeram_256x128_hooks::march_broken = 0;
    fakeram_256x128_hooks::march_error = "";
    fakeram7_256x32_hooks::march_complete = 0;
    fakeram7_256x32_hooks::march_untouched = 0;
    fakeram7_256x32_hooks::march_broken = 0;
    fakeram7_256x32_hooks::march_error = "";
    @(negedge core_clk);
    fakeram_256x128_hooks::march_window = 1'b1;
    fakeram7_256x32_hooks::march_window = 1'b1;
  endtask

  task automatic march_window_close(input int partitions, input string what);
    int data_macros;
    int check_macros;
    @(negedge core_clk);
    fakeram_256x128_hooks::march_window = 1'b0;
    fakeram7_256x32_hooks::march_window = 1'b0;
    wait_core_cycles(2);
    data_macros = MACROS_PER_PARTITION / 3 * 2;
    check_macros = MACROS_PER_PARTITION / 3;
    if (fakeram_256x128_hooks::march_complete != partitions * data_macros
        || fakeram_256x128_hooks::march_untouched != (NUM_RANKS - partitions) * data_macros
        || fakeram7_256x32_hooks::march_complete != partitions * check_macros
        || fakeram7_256x32_hooks::march_untouched != (NUM_RANKS - partitions) * check_macros) begin
      fail($sformatf("%s: March C- complete on %0d data and %0d check macros, none on %0d and %0d, broken on %0d and %0d; expected %0d runs",
                     what, fakeram_256x128_hooks::march_complete, fakeram7_256x32_hooks::march_complete,
                     fakeram_256x128_hooks::march_untouched, fakeram7_256x32_hooks::march_untouched,
                     fakeram_256x128_hooks::march_broken, fakeram7_256x32_hooks::march_broken, partitions * MACROS_PER_PARTITION));
      if (fakeram_256x128_hooks::march_error != "") fail({what, ": ", fakeram_256x128_hooks::march_error});
      if (fakeram7_256x32_hooks::march_error != "") fail({what, ": ", fakeram7_256x32_hooks::march_error});
    end
  endtask

  // Instance names of a macro, in both forms that the banks can take
  function automatic string macro_name(int partition, int macro, bit bank_instances);
    string kinds [3] = '{"u_data_low", "u_data_high", "u_check"};
    if (bank_instances) return $sformatf("u_partition%0d.u_bank%0d.%s.u_macro", partition, macro / 3, kinds[macro % 3]);
    return $sformatf("u_partition%0d.gen_bank[%0d].u_bank.%s.u_macro", partition, macro / 3, kinds[macro % 3]);
  endfunction

  function automatic void plant_stuck_bit(int partition, int macro, int bit_index, bit value);
    string name;
    for (int form = 0; form < 2; form++) begin
      name = macro_name(partition, macro, form);
      if (macro % 3 == 2) begin
        if (value) fakeram7_256x32_hooks::stuck_ones[name] = 32'h1 << bit_index;
        else fakeram7_256x32_hooks::stuck_zeros[name] = 32'h1 << bit_index;
      end else begin
        if (value) fakeram_256x128_hooks::stuck_ones[name] = 128'h1 << bit_index;
        else fakeram_256x128_hooks::stuck_zeros[name] = 128'h1 << bit_index;
      end
    end
    fakeram_256x128_hooks::stuck_version++;
    fakeram7_256x32_hooks::stuck_version++;
  endfunction

  function automatic void clear_planted_faults();
    fakeram_256x128_hooks::stuck_ones.delete();
    fakeram_256x128_hooks::stuck_zeros.delete();
    fakeram7_256x32_hooks::stuck_ones.delete();
    fakeram7_256x32_hooks::stuck_zeros.delete();
    fakeram_256x128_hooks::stuck_version++;
    fakeram7_256x32_hooks::stuck_version++;
  endfunction

  // Cells stuck at 0 and at 1, planted in half of the macros at a time, one in each at a bit that moves
  // through the word from partition to partition. Over the four runs each 16-bit slice of every macro
  // position (eight in a data macro, two in a check macro) holds a cell stuck at 0 once and one stuck at 1
  // once, and every fail bit is seen both set and clear.
  task automatic test_planted_faults();
    ijtag_capture_t capture;
    logic [MACROS_PER_PARTITION-1:0] expected [NUM_RANKS];
    int slices;
    int bit_index;
    string what;
    for (int value = 0; value < 2; value++) begin
      for (int half = 0; half < 2; half++) begin
        what = $sformatf("cells stuck at %0d in half %0d of the macros", value, half);
        clear_planted_faults();
        for (int partition = 0; partition < NUM_RANKS; partition++) begin
          expected[partition] = '0;
          for (int macro = 0; macro < MACROS_PER_PARTITION; macro++) begin
            if ((partition + macro) % 2 == half) begin
              slices = (macro % 3 == 2) ? 2 : 8;
              bit_index = 16 * ((partition + macro) % slices) + (3 * partition + 5 * macro) % 16;
              plant_stuck_bit(partition, macro, bit_index, value[0]);
              expected[partition][macro] = 1'b1;
            end
          end
        end
        ijtag_scan('0, '0, 1'b0, capture);
        march_window_open();
        ijtag_scan('0, '0, 1'b1, capture);
        wait_bist_status(1'b1, 80000, what);
        march_window_close(NUM_RANKS, what);
        for (int partition = 0; partition < NUM_RANKS; partition++) begin
          reg_expect(ADDRESS_BIST_RESULT + 12'(4 * partition), (32'h1 << BIST_RESULT_DONE) | 32'(expected[partition]),
                     $sformatf("%s, BIST_RESULT %0d", what, partition));
        end
        reg_expect(ADDRESS_STATUS, 32'h5, {what, ", STATUS"});
      end
    end
    clear_planted_faults();
  endtask

  // Bank order, seen through a stuck data macro: every beat read from its bank is corrected, so the
  // partition's ECC_CORRECTED counts the columns that the allocator put in that bank
  task automatic test_bank_order();
    int macro;
    int bank;
    int next_bank;
    int unsigned stopped_at;
    logic [31:0] corrected_before;
    string what;
    macro = -1;
    for (int index = 0; index < MACROS_PER_PARTITION; index++) begin
      if (stuck_macros[stuck_partition][index]) macro = index;
    end
    // A stuck check bit meets a stored 1 in some words, so its count is not whole columns
    if (macro % 3 == 2) return;
    bank = macro / 3;
    set_sinks(READY_HIGH, 100);
    set_senders(100, 1);

    // One collective at a time takes the next bank in every partition, bank 0 first after reset
    next_bank = 0;
    for (int index = 0; index < 2 * BANKS; index++) begin
      single_in_bank_order(bank, next_bank, $sformatf("bank order, collective %0d alone", index));
    end

    // A drain held just before its last reads, with the next column staged behind it, reserves the banks of
    // those two columns and no other, so a column opened during the hold still takes the next bank in order,
    // here the stuck one. The drain makes seven reads beyond the last beat taken (five egress credits and the
    // two-entry skid), so a link that stops after 55 or 56 beats holds it at position 62 or 63 with the next
    // column staged. The stops around those two cover a pipeline a cycle longer or shorter.
    while (next_bank != (bank + BANKS - 2) % BANKS) single_in_bank_order(bank, next_bank, "bank order, alignment");
    for (int stop = HOLD_FIRST_STOP; stop <= HOLD_LAST_STOP; stop++) begin
      what = $sformatf("bank order, drain held after %0d beats", stop);
      reg_read(ADDRESS_ECC_CORRECTED + 12'(4 * stuck_partition), corrected_before);
      stopped_at = received[stuck_partition] + stop;
      ready_limit[stuck_partition] = stopped_at;
      ready_mode[stuck_partition] = READY_UNTIL;
      queue_traffic(2, traffic_id(), ORDER_ROTATING);
      wait_sent(2000, what);
      wait_core_cycles(HOLD_SETTLE);
      queue_traffic(1, traffic_id(), ORDER_ROTATING);
      wait_sent(2000, what);
      wait_core_cycles(HOLD_SETTLE);
      if (received[stuck_partition] != stopped_at) fail($sformatf("%s: egress%0d gave %0d beats", what, stuck_partition, received[stuck_partition] - stopped_at + stop));
      ready_mode[stuck_partition] = READY_HIGH;
      wait_drained(5000, what);
      check_corrected_columns(corrected_before, 1, what);
      next_bank = (bank + 1) % BANKS;
      single_in_bank_order(bank, next_bank, {what, ", next collective alone"});
    end
  endtask

  task automatic single_in_bank_order(input int stuck_bank, inout int next_bank, input string what);
    logic [31:0] corrected_before;
    reg_read(ADDRESS_ECC_CORRECTED + 12'(4 * stuck_partition), corrected_before);
    queue_traffic(1, traffic_id(), ORDER_ROTATING);
    wait_drained(5000, what);
    check_corrected_columns(corrected_before, next_bank == stuck_bank, $sformatf("%s, bank %0d", what, next_bank));
    next_bank = (next_bank + 1) % BANKS;
  endtask

  task automatic check_corrected_columns(input logic [31:0] corrected_before, input int columns, input string what);
    logic [31:0] value;
    reg_read(ADDRESS_ECC_CORRECTED + 12'(4 * stuck_partition), value);
    if (value - corrected_before != 32'(columns * COLUMN_BEATS)) begin
      fail($sformatf("%s: ECC_CORRECTED %0d went from %0d to %0d, expected %0d columns in the bank of the stuck macro", what,
                     stuck_partition, corrected_before, value, columns));
    end
  endtask

  // Every queued beat sent
  task automatic wait_sent(input int timeout, input string what);
    longint start = cycle;
    while (!queues_empty()) begin
      @(negedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: beats still queued after %0d cycles", what, timeout));
        finish_run();
      end
    end
  endtask

  // Poll STATUS until a new BIST run has started and ended everywhere
  task automatic wait_bist_status(input bit expect_start, input int timeout, input string what);
    logic [31:0] status;
    longint start = cycle;
    bit saw_start;
    // Without expect_start the run is known to be under way already
    saw_start = !expect_start;
    while (1) begin
      reg_read(ADDRESS_STATUS, status);
      if (status[STATUS_BIST_RUNNING] || !status[STATUS_BIST_DONE]) saw_start = 1;
      if (saw_start && status[STATUS_BIST_DONE]) break;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: BIST not done after %0d cycles, STATUS %h", what, timeout, status));
        finish_run();
      end
      if (!saw_start && cycle - start > 2000 && expect_start) begin
        fail($sformatf("%s: BIST did not start, STATUS %h", what, status));
        finish_run();
      end
    end
  endtask

  task automatic check_ecc_after_traffic(string what);
    logic [31:0] value;
    for (int partition = 0; partition < NUM_RANKS; partition++) begin
      reg_read(ADDRESS_ECC_CORRECTED + 12'(4 * partition), value);
      if (partition == stuck_partition) begin
        // Every beat read from the stuck macro's bank is corrected, a whole column at a time
        if (value == 0 || value % 64 != 0 || value > model.drained[partition]) begin
          fail($sformatf("%s: ECC_CORRECTED %0d reads %0d with %0d beats drained", what, partition, value, model.drained[partition]));
        end
      end else if (value !== 32'h0) begin
        fail($sformatf("%s: ECC_CORRECTED %0d reads %0d", what, partition, value));
      end
      reg_expect(ADDRESS_ECC_UNCORRECTED + 12'(4 * partition), 32'h0, $sformatf("%s, ECC_UNCORRECTED %0d", what, partition));
    end
  endtask

  // No BIST from a random TAP state, nor from start bits toggled before a TAP reset
  task automatic test_tap_random();
    ijtag_capture_t capture;
    logic [3:0] captured;

    // Core held in reset while the TAP is left with every start bit set and in a random state
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cfg_cycles(RESET_CFG_CYCLES + 2);
    cfg_rst_n = 1'b1;
    wait_cfg_cycles(CFG_RESET_SETTLE);
    cfg_checks_on = 1'b1;
    tap_reset();
    tap_move(1'b0);
    load_instruction(IR_IJTAG);
    ijtag_scan('1, '0, 1'b0, capture);
    ijtag_scan('1, '1, 1'b1, capture);
    tap_random_walk(24 + random_below(24));
    core_reset_release(0);
    wait_links_released();

    // Traffic with no TAP reset since core reset
    set_sinks(READY_BURSTS, 80);
    queue_traffic(6, traffic_id(), ORDER_ROTATING);
    wait_core_cycles(300);
    reg_expect(ADDRESS_STATUS, 32'h1, "STATUS in traffic from a random TAP state");
    wait_drained(20000, "traffic from a random TAP state");
    check_no_bist("random TAP state");

    // Start bits toggled without a TAP reset: not armed
    if (tap_state inside {CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR}) scan_ir(IR_IJTAG, captured);
    else if (tap_state != TAP_IDLE) ijtag_scan('1, '1, 1'b1, capture);
    ijtag_scan('1, '0, 1'b0, capture);
    ijtag_scan('1, '1, 1'b1, capture);
    queue_traffic(4, traffic_id(), ORDER_ROTATING);
    wait_drained(20000, "traffic after start bits toggled");
    wait_core_cycles(300);
    check_no_bist("start bits toggled before any TAP reset");

    // TAP reset in mid-traffic clears the start bits and starts nothing
    queue_traffic(6, traffic_id(), ORDER_ROTATING);
    wait_core_cycles(200);
    tap_reset();
    tap_move(1'b0);
    check_idcode("first scan after TAP reset");
    wait_drained(20000, "traffic across a TAP reset");
    wait_core_cycles(300);
    check_no_bist("TAP reset after power-up");

    // Armed now: start_all runs BIST on every partition
    load_instruction(IR_IJTAG);
    ijtag_scan('0, '0, 1'b1, capture);
    wait_bist_status(1'b1, 80000, "BIST after the TAP reset");
    check_bist_results('1, "BIST after the TAP reset");
    queue_traffic(4, traffic_id(), ORDER_ROTATING);
    wait_drained(20000, "traffic after BIST");
    check_drop_counters("random TAP state");

    // The usual TAP reset with start_all left high, begun in each scan state
    // from which it spends one tck cycle in Test-Logic-Reset: start_all and the
    // Test-Logic-Reset indication fall at one tck edge, and no run starts
    // whichever of their crossings into the core is the faster
    foreach (one_cycle_reset_entries[entry]) begin
      if (entry > 0) begin
        load_instruction(IR_IJTAG);
        ijtag_scan('0, '0, 1'b1, capture);
        wait_bist_status(1'b1, 80000, $sformatf("BIST before the TAP reset from %s", one_cycle_reset_entries[entry].name()));
      end
      reg_expect(ADDRESS_STATUS, 32'hD, $sformatf("STATUS before the TAP reset from %s", one_cycle_reset_entries[entry].name()));
      tap_reset_through(one_cycle_reset_entries[entry]);
      wait_core_cycles(400);
      reg_expect(ADDRESS_STATUS, 32'hD, $sformatf("STATUS after the TAP reset from %s", one_cycle_reset_entries[entry].name()));
    end
  endtask

  tap_state_t one_cycle_reset_entries[6] = '{CAPTURE_IR, SHIFT_IR, PAUSE_IR, CAPTURE_DR, SHIFT_DR, PAUSE_DR};

  // From Run-Test/Idle with IJTAG selected and the network closed: go to the
  // entry state, then TMS high on five edges and low on one. From Shift-DR the
  // first of the five shifts the last bit of 0x001, which keeps start_all high.
  task automatic tap_reset_through(input tap_state_t entry);
    bit path[$];
    bit ignored;
    int length;
    case (entry)
      CAPTURE_IR: path = '{1'b1, 1'b1, 1'b0};
      SHIFT_IR: path = '{1'b1, 1'b1, 1'b0, 1'b0};
      PAUSE_IR: path = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
      CAPTURE_DR: path = '{1'b1, 1'b0};
      SHIFT_DR: path = '{1'b1, 1'b0, 1'b0};
      default: path = '{1'b1, 1'b0, 1'b1, 1'b0};
    endcase
    if (tap_state != TAP_IDLE) fail($sformatf("TAP reset from %s: begun in %s", entry.name(), tap_state.name()));
    foreach (path[index]) tap_move(path[index]);
    if (tap_state != entry) fail($sformatf("TAP reset from %s: reached %s", entry.name(), tap_state.name()));
    if (entry == SHIFT_DR) begin
      length = ijtag_length('0);
      for (int index = 0; index < length; index++) tap_step(index == length - 1, index == 0, ignored);
      repeat (RESET_TAP_EDGES - 1) tap_move(1'b1);
    end else begin
      tap_reset();
    end
    if (tap_state != TAP_RESET) fail($sformatf("TAP reset from %s: ended in %s", entry.name(), tap_state.name()));
    tap_move(1'b0);
  endtask

  task automatic check_no_bist(string what);
    reg_expect(ADDRESS_STATUS, 32'h1, {what, ", STATUS"});
    for (int partition = 0; partition < NUM_RANKS; partition++) begin
      reg_expect(ADDRESS_BIST_RESULT + 12'(4 * partition), 32'h0, $sformatf("%s, BIST_RESULT %0d", what, partition));
    end
  endtask

  // Each reset alone in mid-traffic, then minimum-length resets across a register transfer
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] scratch;
    bit acked;
    realtime write_ack_time;
    int transfer_cfg_cycles;
    int late_link;
    ijtag_capture_t capture;
    power_up(1'b1);
    set_sinks(READY_BURSTS, 80);
    set_senders(90, 1);

    // Core reset alone, partners late by up to 60 cycles, one partner sending before its first credit
    for (int trial = 0; trial < 3; trial++) begin
      reg_write_word(ADDRESS_SCRATCH, 32'hc0de_0000 + trial);
      queue_traffic(6, traffic_id(), ORDER_ROTATING);
      wait_core_cycles(150 + random_below(200));
      core_reset_assert();
      wait_core_cycles(trial == 0 ? RESET_CORE_CYCLES - 1 : RESET_CORE_CYCLES + random_below(40));
      late_link = 1 + trial;
      garbage_until_credit[late_link] = 1'b1;
      fork
        core_reset_release(60);
        begin
          @(posedge core_rst_n);
          reg_access(1'b0, ADDRESS_ID, '0, rdata, acked, 2000);
          if (!acked || rdata !== DESIGN_ID) fail($sformatf("ID read in the first cycle after core reset: acked %0d, data %h", acked, rdata));
        end
      join
      queue_traffic(4, traffic_id(), ORDER_ROTATING);
      wait_links_released();
      garbage_until_credit[late_link] = 1'b0;
      wait_drained(20000, "traffic after core reset");
      reg_expect(ADDRESS_SCRATCH, 32'h0, "SCRATCH after core reset");
      check_drop_counters("after core reset");
    end

    // cfg reset alone: the access in flight is abandoned, traffic and registers untouched
    scratch = random32();
    reg_write_word(ADDRESS_SCRATCH, scratch);
    queue_traffic(6, traffic_id(), ORDER_ROTATING);
    wait_core_cycles(200);
    fork
      reg_access(1'b1, ADDRESS_SCRATCH, ~scratch, rdata, acked, 400);
      begin
        @(reg_request_event);
        cfg_reset_pulse(RESET_CFG_CYCLES);
      end
    join
    cfg_access_after_reset(scratch, ~scratch, acked, 1'b1);
    wait_drained(20000, "traffic across a cfg reset");
    check_drop_counters("after cfg reset");

    // TAP reset in the middle of a BIST run: the run goes on and its results are kept
    // The core resets above cleared the arm flag, so a TAP reset comes first
    tap_reset();
    tap_move(1'b0);
    load_instruction(IR_IJTAG);
    ijtag_scan('0, '0, 1'b1, capture);
    wait_core_cycles(800);
    reg_read(ADDRESS_STATUS, value);
    if (value !== 32'h3) fail($sformatf("STATUS %h while BIST runs, expected 3", value));
    tap_reset();
    tap_move(1'b0);
    check_idcode("first scan after TAP reset");
    wait_bist_status(1'b0, 20000, "BIST across a TAP reset");
    check_bist_results('1, "after TAP reset");
    reg_expect(ADDRESS_STATUS, 32'hd, "STATUS after TAP reset");
    queue_traffic(4, traffic_id(), ORDER_ROTATING);
    wait_drained(20000, "traffic after BIST");

    // Core reset in the middle of a BIST run abandons it
    load_instruction(IR_IJTAG);
    ijtag_scan('0, '0, 1'b1, capture);
    wait_core_cycles(800);
    core_reset_pulse(RESET_CORE_CYCLES, 0);
    wait_links_released();
    wait_core_cycles(300);
    check_no_bist("core reset during BIST");
    queue_traffic(4, traffic_id(), ORDER_ROTATING);
    wait_drained(20000, "traffic after BIST abandoned");

    // Length of one write transfer
    reg_access(1'b1, ADDRESS_SCRATCH, 32'h1234_5678, rdata, acked, 2000);
    transfer_cfg_cycles = int'((reg_ack_time - reg_request_time) / CFG_PERIOD_NS);
    $display("register write acknowledged %0d cfg cycles after the request", transfer_cfg_cycles);
    scratch = 32'h1234_5678;

    // Core reset of minimum length in each core cycle of a transfer
    for (int offset = 0; offset <= int'((transfer_cfg_cycles + 4) * CFG_PERIOD_NS / period_ns); offset++) begin
      value = random32();
      fork
        reg_access(1'b1, ADDRESS_SCRATCH, value, rdata, acked, 600);
        begin
          @(reg_request_event);
          wait_core_cycles(offset);
          core_reset_pulse(RESET_CORE_CYCLES, 0);
        end
      join
      write_ack_time = reg_ack_time;
      if (!acked) fail($sformatf("core reset %0d cycles into a write: never acknowledged", offset));
      reg_read(ADDRESS_SCRATCH, rdata);
      if (write_ack_time < core_reset_fall_time && rdata !== 32'h0) begin
        fail($sformatf("core reset %0d cycles into a write acknowledged before it: SCRATCH %h, expected 0", offset, rdata));
      end else if (write_ack_time > core_release_time && rdata !== value) begin
        fail($sformatf("core reset %0d cycles into a write acknowledged after it: SCRATCH %h, expected %h", offset, rdata, value));
      end else if (rdata !== 32'h0 && rdata !== value) begin
        fail($sformatf("core reset %0d cycles into a write: SCRATCH %h", offset, rdata));
      end
    end
    wait_links_released();

    // cfg reset of minimum length in each cfg cycle of a transfer, then an access in the first cycle after
    reg_read(ADDRESS_SCRATCH, scratch);
    for (int offset = 0; offset <= transfer_cfg_cycles + 3; offset++) begin
      value = random32();
      fork
        reg_access(1'b1, ADDRESS_SCRATCH, value, rdata, acked, 400);
        begin
          @(reg_request_event);
          wait_cfg_cycles(offset);
          cfg_reset_pulse(RESET_CFG_CYCLES);
        end
      join
      cfg_access_after_reset(scratch, value, acked, 1'b1);
      scratch = reg_last_scratch;
    end

    // Both resets together in each cfg cycle of a transfer
    for (int offset = 0; offset <= transfer_cfg_cycles + 3; offset++) begin
      value = random32();
      fork
        reg_access(1'b1, ADDRESS_SCRATCH, value, rdata, acked, 400);
        begin
          @(reg_request_event);
          wait_cfg_cycles(offset);
          fork
            cfg_reset_pulse(RESET_CFG_CYCLES);
            core_reset_pulse(RESET_CORE_CYCLES, 0);
          join
        end
      join
      cfg_access_after_reset(32'h0, value, 1'b0, 1'b0);
    end
    wait_links_released();

    // All three resets together from the middle of traffic, a transfer and an IR scan
    queue_traffic(6, traffic_id(), ORDER_ROTATING);
    wait_core_cycles(200 + random_below(100));
    fork
      reg_access(1'b0, ADDRESS_STATUS, '0, rdata, acked, 400);
      begin
        @(reg_request_event);
        wait_cfg_cycles(1 + random_below(4));
        tap_goto_shift(1'b1);
        tap_move(1'b0);
        fork
          cfg_reset_pulse(RESET_CFG_CYCLES);
          core_reset_pulse(RESET_CORE_CYCLES, 60);
          tap_reset();
        join
      end
    join
    tap_move(1'b0);
    check_idcode("first scan after all three resets");
    reg_access(1'b0, ADDRESS_ID, '0, rdata, acked, 40, 1'b1);
    if (acked && rdata !== DESIGN_ID) fail($sformatf("ID after all three resets reads %h", rdata));
    wait_links_released();
    queue_traffic(6, traffic_id(), ORDER_ROTATING);
    wait_drained(20000, "traffic after all three resets");
    check_no_bist("after all three resets");
    reg_expect(ADDRESS_SCRATCH, 32'h0, "SCRATCH after all three resets");
    check_drop_counters("after all three resets");
  endtask

  // After a cfg reset, reg_req is ignored at the first two edges that sample cfg_rst_n high and taken at the third
  task automatic cfg_access_after_reset(input logic [31:0] old_value, input logic [31:0] new_value, input bit write_acked,
                                       input bit aligned);
    logic [31:0] rdata;
    bit acked;
    if (aligned) begin
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDRESS_SCRATCH;
      reg_wdata = ~new_value;
      @(negedge cfg_clk);
      reg_req = 1'b0;
      @(negedge cfg_clk);
    end else begin
      do @(negedge cfg_clk); while ($realtime < cfg_release_time + 2 * CFG_PERIOD_NS);
    end
    reg_access(1'b0, ADDRESS_SCRATCH, '0, rdata, acked, 40, 1'b1);
    if (!acked) begin
      fail("read at the third cfg_clk edge after cfg reset not acknowledged");
      reg_access(1'b0, ADDRESS_SCRATCH, '0, rdata, acked, 400);
      if (!acked) fail("register port still not answering 40 cfg cycles after cfg reset");
    end
    if (!acked) begin
      rdata = old_value;
    end else if (write_acked && rdata !== new_value) begin
      fail($sformatf("acknowledged write lost across a cfg reset: SCRATCH %h, expected %h", rdata, new_value));
    end else if (rdata !== old_value && rdata !== new_value) begin
      fail($sformatf("SCRATCH %h after a cfg reset, expected %h or %h", rdata, old_value, new_value));
    end
    reg_last_scratch = rdata;
  endtask

endmodule
