// Reset synchronizers and the registered core reset tree
module a2a_reset_control
  import a2a_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 cfg_clk,
  input  logic                 core_rst_n,
  input  logic                 cfg_rst_n,

  output logic [NUM_RANKS-1:0] band_rst_n,
  output logic                 hub_rst_n,
  output logic                 register_rst_n,
  output logic                 bist_rst_n,
  output logic                 cfg_side_rst_n
);

  // Core reset
  logic core_reset_synchronized;

  a2a_synchronizer u_core_reset_synchronizer (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_synchronized)
  );

  // One register per band and per unit, so every branch leaves reset in
  // the same cycle. Synthesis must keep them apart because each sits in
  // its own band.
  always_ff @(posedge core_clk) begin
    band_rst_n <= {NUM_RANKS{core_reset_synchronized}};
    hub_rst_n <= core_reset_synchronized;
    register_rst_n <= core_reset_synchronized;
    bist_rst_n <= core_reset_synchronized;
  end

  // Configuration reset
  a2a_synchronizer u_cfg_reset_synchronizer (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_side_rst_n)
  );

endmodule
