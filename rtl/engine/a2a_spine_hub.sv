// Spine hub at mid-height: far-half beat registers and far pop return
//
// Each link's output register drives the four partitions of its own half.
// For the other half the hub adds one register stage per link, and on the
// way back it registers every pop of a far partition before it reaches the
// parser. Far signals are indexed 4 x link + (partition mod 4).
module a2a_spine_hub
  import a2a_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [NUM_RANKS/2*NUM_RANKS-1:0]     far_valid_in,
  input  logic [NUM_RANKS*BEAT_BITS-1:0]       link_data,
  input  logic [NUM_RANKS*HEADER_BITS-1:0]     link_header,
  output logic [NUM_RANKS/2*NUM_RANKS-1:0]     far_valid,
  output logic [NUM_RANKS*BEAT_BITS-1:0]       far_data,
  output logic [NUM_RANKS*HEADER_BITS-1:0]     far_header,

  input  logic [NUM_RANKS/2*NUM_RANKS-1:0]     far_pop_in,
  output logic [NUM_RANKS/2*NUM_RANKS-1:0]     far_pop
);

  localparam int HALF = NUM_RANKS / 2;

  // Valid and pop registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      far_valid <= '0;
      far_pop <= '0;
    end else begin
      far_valid <= far_valid_in;
      far_pop <= far_pop_in;
    end
  end

  // Beat registers
  for (genvar s = 0; s < NUM_RANKS; s++) begin : gen_link
    logic                   link_clk;
    logic [BEAT_BITS-1:0]   data;
    logic [HEADER_BITS-1:0] header;

    a2a_clock_gate u_link_clock_gate (
      .clk         (core_clk),
      .enable      (|far_valid_in[HALF*s +: HALF]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      data <= link_data[BEAT_BITS*s +: BEAT_BITS];
      header <= link_header[HEADER_BITS*s +: HEADER_BITS];
    end

    assign far_data[BEAT_BITS*s +: BEAT_BITS] = data;
    assign far_header[HEADER_BITS*s +: HEADER_BITS] = header;
  end

endmodule
