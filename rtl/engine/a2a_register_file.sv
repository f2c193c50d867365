// Core-side register file: identification, scratch, status and event counters
module a2a_register_file
  import a2a_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,

  input  logic                    access,
  input  logic                    access_write,
  input  logic [9:0]              access_address,
  input  logic [31:0]             access_wdata,
  output logic [31:0]             access_rdata,

  input  logic [NUM_RANKS-1:0]    link_released,
  input  logic [NUM_RANKS-1:0]    link_dropped,
  input  logic [NUM_RANKS-1:0]    ecc_corrected,
  input  logic [NUM_RANKS-1:0]    ecc_uncorrected,
  input  logic                    bist_running,
  input  logic [NUM_RANKS-1:0]    bist_done,
  input  logic [NUM_RANKS*12-1:0] bist_fail
);

  localparam logic [31:0] DESIGN_ID = 32'hA2A0_0100;

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] SCRATCH_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] DROP_WORD = 10'h010;
  localparam logic [9:0] BIST_WORD = 10'h040;

  localparam int COUNTERS = 3 * NUM_RANKS;

  // Event relay
  // Two stages, so that pulses from the north end of the stack cross the
  // strip in two hops.
  logic [COUNTERS-1:0]  event_relay;
  logic [COUNTERS-1:0]  event_pulse;
  logic [NUM_RANKS-1:0] released_relay;
  logic                 links_released;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_relay <= '0;
      event_pulse <= '0;
      released_relay <= '0;
      links_released <= 1'b0;
    end else begin
      event_relay <= {ecc_uncorrected, ecc_corrected, link_dropped};
      event_pulse <= event_relay;
      released_relay <= link_released;
      links_released <= &released_relay;
    end
  end

  // Scratch
  logic [31:0] scratch;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (access && access_write && access_address == SCRATCH_WORD) begin
      scratch <= access_wdata;
    end
  end

  // Event counters
  // Counter c is drop counter c for c < 8, then corrected, then
  // uncorrected, which are also their word offsets from DROP_WORD.
  logic [15:0] counter [COUNTERS];
  logic [15:0] counter_next [COUNTERS];

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (access && access_write && access_address == DROP_WORD + 10'(c)) begin
        counter_next[c] = 16'd0;
      end else begin
        counter_next[c] = counter[c];
      end
      if (event_pulse[c] && counter_next[c] != 16'hFFFF) begin
        counter_next[c] = counter_next[c] + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else begin
        counter[c] <= counter_next[c];
      end
    end
  end

  // Status
  logic             bist_done_all;
  logic             bist_pass_all;
  logic [31:0]      status;

  assign bist_done_all = &bist_done;
  assign bist_pass_all = bist_done_all && !(|bist_fail);
  assign status = {28'd0, bist_pass_all, bist_done_all, bist_running, links_released};

  // Read
  always_comb begin
    access_rdata = '0;
    if (access_address == ID_WORD) begin
      access_rdata = DESIGN_ID;
    end
    if (access_address == SCRATCH_WORD) begin
      access_rdata = scratch;
    end
    if (access_address == STATUS_WORD) begin
      access_rdata = status;
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (access_address == DROP_WORD + 10'(c)) begin
        access_rdata = {16'd0, counter[c]};
      end
    end
    for (int p = 0; p < NUM_RANKS; p++) begin
      if (access_address == BIST_WORD + 10'(p)) begin
        access_rdata = {15'd0, bist_done[p], 4'd0, bist_fail[12*p +: 12]};
      end
    end
  end

endmodule
