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

  // Event register
  // Events and released flags arrive through the band relays.
  logic [COUNTERS-1:0] event_pulse;
  logic                links_released;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
      links_released <= 1'b0;
    end else begin
      event_pulse <= {ecc_uncorrected, ecc_corrected, link_dropped};
      links_released <= &link_released;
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

  // Read select
  // The address is decoded into a one-hot select in the access cycle, and
  // the read data is an AND-OR of the select one cycle later.
  localparam int FIXED_WORDS = 3;

  logic [FIXED_WORDS-1:0] fixed_select;
  logic [COUNTERS-1:0]    counter_select;
  logic [NUM_RANKS-1:0]   bist_select;

  always_ff @(posedge core_clk) begin
    if (access) begin
      fixed_select[0] <= access_address == ID_WORD;
      fixed_select[1] <= access_address == SCRATCH_WORD;
      fixed_select[2] <= access_address == STATUS_WORD;
      for (int c = 0; c < COUNTERS; c++) begin
        counter_select[c] <= access_address == DROP_WORD + 10'(c);
      end
      for (int p = 0; p < NUM_RANKS; p++) begin
        bist_select[p] <= access_address == BIST_WORD + 10'(p);
      end
    end
  end

  // Read
  always_comb begin
    access_rdata = {32{fixed_select[0]}} & DESIGN_ID;
    access_rdata |= {32{fixed_select[1]}} & scratch;
    access_rdata |= {32{fixed_select[2]}} & status;
    for (int c = 0; c < COUNTERS; c++) begin
      access_rdata |= {16'd0, {16{counter_select[c]}} & counter[c]};
    end
    for (int p = 0; p < NUM_RANKS; p++) begin
      access_rdata |= {15'd0, bist_select[p] & bist_done[p], 4'd0, {12{bist_select[p]}} & bist_fail[12*p +: 12]};
    end
  end

endmodule
