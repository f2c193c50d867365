// Clock select at a domain root (select high takes clk1)
module a2a_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Fixed kit cells, so that a constant select disables the other clock's
  // arc in timing. A behavioural mux can be mapped to a gate whose other
  // terms let clk1 through with select low.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
