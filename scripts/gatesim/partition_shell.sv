// The partition as the engine netlist sees it, around the partition's own netlist
//
// The simulator slows down by two orders of magnitude when the engine's
// bit-blasted port connections meet the partition netlist's vector ports
// directly, so every vector port is copied by a continuous assignment here.
// The copies are plain wires, with no logic added.
module a2a_partition (
  input  wire          core_clk,
  input  wire          rst_n,
  input  wire [2:0]    rank,
  input  wire [2047:0] spine_data,
  input  wire [127:0]  spine_header,
  input  wire [7:0]    spine_valid,
  output wire [7:0]    spine_pop,
  output wire          egress_valid,
  output wire [255:0]  egress_data,
  output wire [15:0]   egress_header,
  output wire          egress_error,
  input  wire          egress_ready,
  input  wire          bist_start,
  output wire          bist_done,
  output wire [11:0]   bist_fail,
  output wire          ecc_corrected,
  output wire          ecc_uncorrected,
  input  wire          scan_mode,
  input  wire          scan_en,
  input  wire [5:0]    scan_in,
  output wire [5:0]    scan_out
);

  wire [2:0] rank_copy;
  wire [2047:0] spine_data_copy;
  wire [127:0] spine_header_copy;
  wire [7:0] spine_valid_copy;
  wire [7:0] spine_pop_copy;
  wire [255:0] egress_data_copy;
  wire [15:0] egress_header_copy;
  wire [11:0] bist_fail_copy;
  wire [5:0] scan_in_copy;
  wire [5:0] scan_out_copy;

  assign rank_copy = rank;
  assign spine_data_copy = spine_data;
  assign spine_header_copy = spine_header;
  assign spine_valid_copy = spine_valid;
  assign spine_pop = spine_pop_copy;
  assign egress_data = egress_data_copy;
  assign egress_header = egress_header_copy;
  assign bist_fail = bist_fail_copy;
  assign scan_in_copy = scan_in;
  assign scan_out = scan_out_copy;

  a2a_partition_netlist u_netlist (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .rank(rank_copy),
    .spine_data(spine_data_copy),
    .spine_header(spine_header_copy),
    .spine_valid(spine_valid_copy),
    .spine_pop(spine_pop_copy),
    .egress_valid(egress_valid),
    .egress_data(egress_data_copy),
    .egress_header(egress_header_copy),
    .egress_error(egress_error),
    .egress_ready(egress_ready),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail_copy),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_copy),
    .scan_out(scan_out_copy)
  );

endmodule
