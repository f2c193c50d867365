// BIST sequencer: turns 1687 start bits into bist_start pulses and brings results back
//
// The start bits come from tck, each through a synchronizer of its own, and
// act only on a rising edge. Core reset sets each edge detector's history to
// one, so a bit left high from power-up or from scan never starts a run, and
// an edge starts one only after a Test-Logic-Reset has been seen since core
// reset. The 1687 network clears the start bits at the first tck edge in
// Test-Logic-Reset, one edge after the indication rises. The synchronized
// indication only arms the sequencer and is never combined with a start bit,
// whose crossing may take a core cycle more or less, so a start bit that
// falls there is no rising edge and starts nothing.
module a2a_bist_sequencer
  import a2a_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,

  input  logic [NUM_RANKS-1:0]    partition_start,
  input  logic                    start_all,
  input  logic                    test_logic_reset,

  output logic [NUM_RANKS-1:0]    bist_start,
  input  logic [NUM_RANKS-1:0]    bist_done,
  input  logic [NUM_RANKS*12-1:0] bist_fail,

  output logic [NUM_RANKS-1:0]    done_report,
  output logic [NUM_RANKS*12-1:0] fail_report,
  output logic                    running_any
);

  // Start bits into core_clk
  logic [NUM_RANKS:0] start_bits;
  logic [NUM_RANKS:0] start_seen;
  logic               reset_seen;

  assign start_bits = {start_all, partition_start};

  for (genvar k = 0; k <= NUM_RANKS; k++) begin : gen_start
    a2a_synchronizer u_start_synchronizer (
      .clk (core_clk),
      .d   (start_bits[k]),
      .q   (start_seen[k])
    );
  end

  a2a_synchronizer u_reset_state_synchronizer (
    .clk (core_clk),
    .d   (test_logic_reset),
    .q   (reset_seen)
  );

  // Edge detection
  logic [NUM_RANKS:0]   start_level;
  logic [NUM_RANKS:0]   start_history;
  logic [NUM_RANKS:0]   start_edge;
  logic                 armed;
  logic [NUM_RANKS-1:0] start_request;

  assign start_level = start_seen;
  assign start_edge = start_level & ~start_history;
  assign start_request = armed ? start_edge[NUM_RANKS-1:0] | {NUM_RANKS{start_edge[NUM_RANKS]}} : '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_history <= '1;
      armed <= 1'b0;
    end else begin
      start_history <= start_level;
      armed <= armed | reset_seen;
    end
  end

  // Start pulses
  // The band relays carry these to the partitions and bring done and fail
  // back, one register per band each way.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_start <= '0;
    end else begin
      bist_start <= start_request;
    end
  end

  // Results
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_report <= '0;
      fail_report <= '0;
    end else begin
      done_report <= bist_done;
      for (int p = 0; p < NUM_RANKS; p++) begin
        fail_report[12*p +: 12] <= bist_done[p] ? bist_fail[12*p +: 12] : 12'd0;
      end
    end
  end

  // Running flags
  // A run counts as over only once done has been seen low after its start,
  // because done from the previous run is still high for a few cycles.
  logic [NUM_RANKS-1:0] running;
  logic [NUM_RANKS-1:0] done_was_low;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      running <= '0;
      done_was_low <= '0;
    end else begin
      for (int p = 0; p < NUM_RANKS; p++) begin
        if (bist_start[p]) begin
          running[p] <= 1'b1;
          done_was_low[p] <= 1'b0;
        end else if (running[p]) begin
          done_was_low[p] <= done_was_low[p] | !done_report[p];
          if (done_was_low[p] && done_report[p]) begin
            running[p] <= 1'b0;
          end
        end
      end
    end
  end

  assign running_any = |running;

endmodule
