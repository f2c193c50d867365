// Transpose engine top: ingress parsers, spine, partitions and the test and register units
//
// Each ingress link has a parser in its partition's band, whose output
// register drives the partitions of its own half of the stack directly and
// reaches the other half through the spine hub. Partitions return pops the
// same way. The register port, test access and reset control sit at the
// south end, and scan_mode moves the cfg_clk and tck domains onto core_clk.
module a2a_engine
  import a2a_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         ingress0_valid,
  input  logic [255:0] ingress0_data,
  input  logic [15:0]  ingress0_header,
  output logic         ingress0_credit,

  input  logic         ingress1_valid,
  input  logic [255:0] ingress1_data,
  input  logic [15:0]  ingress1_header,
  output logic         ingress1_credit,

  input  logic         ingress2_valid,
  input  logic [255:0] ingress2_data,
  input  logic [15:0]  ingress2_header,
  output logic         ingress2_credit,

  input  logic         ingress3_valid,
  input  logic [255:0] ingress3_data,
  input  logic [15:0]  ingress3_header,
  output logic         ingress3_credit,

  input  logic         ingress4_valid,
  input  logic [255:0] ingress4_data,
  input  logic [15:0]  ingress4_header,
  output logic         ingress4_credit,

  input  logic         ingress5_valid,
  input  logic [255:0] ingress5_data,
  input  logic [15:0]  ingress5_header,
  output logic         ingress5_credit,

  input  logic         ingress6_valid,
  input  logic [255:0] ingress6_data,
  input  logic [15:0]  ingress6_header,
  output logic         ingress6_credit,

  input  logic         ingress7_valid,
  input  logic [255:0] ingress7_data,
  input  logic [15:0]  ingress7_header,
  output logic         ingress7_credit,

  output logic         egress0_valid,
  output logic [255:0] egress0_data,
  output logic [15:0]  egress0_header,
  output logic         egress0_error,
  input  logic         egress0_ready,

  output logic         egress1_valid,
  output logic [255:0] egress1_data,
  output logic [15:0]  egress1_header,
  output logic         egress1_error,
  input  logic         egress1_ready,

  output logic         egress2_valid,
  output logic [255:0] egress2_data,
  output logic [15:0]  egress2_header,
  output logic         egress2_error,
  input  logic         egress2_ready,

  output logic         egress3_valid,
  output logic [255:0] egress3_data,
  output logic [15:0]  egress3_header,
  output logic         egress3_error,
  input  logic         egress3_ready,

  output logic         egress4_valid,
  output logic [255:0] egress4_data,
  output logic [15:0]  egress4_header,
  output logic         egress4_error,
  input  logic         egress4_ready,

  output logic         egress5_valid,
  output logic [255:0] egress5_data,
  output logic [15:0]  egress5_header,
  output logic         egress5_error,
  input  logic         egress5_ready,

  output logic         egress6_valid,
  output logic [255:0] egress6_data,
  output logic [15:0]  egress6_header,
  output logic         egress6_error,
  input  logic         egress6_ready,

  output logic         egress7_valid,
  output logic [255:0] egress7_data,
  output logic [15:0]  egress7_header,
  output logic         egress7_error,
  input  logic         egress7_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out
);

  localparam int HALF = NUM_RANKS / 2;
  localparam int TOP_CHAINS = 8;
  localparam int INGRESS_FIFO_DEPTH = 4;
  localparam int CREDIT_HOLDOFF = 64;

  // Domain roots in scan mode
  logic cfg_clock;
  logic tck_clock;

  a2a_clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (cfg_clock)
  );

  a2a_clock_mux u_tck_clock_mux (
    .clk0    (tck),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (tck_clock)
  );

  // Reset control
  logic [NUM_RANKS-1:0] band_rst_n;
  logic                 hub_rst_n;
  logic                 register_rst_n;
  logic                 bist_rst_n;
  logic                 cfg_side_rst_n;

  a2a_reset_control u_reset_control (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clock),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .band_rst_n     (band_rst_n),
    .hub_rst_n      (hub_rst_n),
    .register_rst_n (register_rst_n),
    .bist_rst_n     (bist_rst_n),
    .cfg_side_rst_n (cfg_side_rst_n)
  );

  // Parser outputs, indexed by link
  logic [NUM_RANKS-1:0]   parser_valid [NUM_RANKS];
  logic [BEAT_BITS-1:0]   parser_data [NUM_RANKS];
  logic [HEADER_BITS-1:0] parser_header [NUM_RANKS];
  logic [NUM_RANKS-1:0]   parser_pop [NUM_RANKS];
  logic [NUM_RANKS-1:0]   link_released;
  logic [NUM_RANKS-1:0]   link_dropped;

  // Partition spine ports, indexed by partition
  logic [NUM_RANKS*BEAT_BITS-1:0]   spine_data [NUM_RANKS];
  logic [NUM_RANKS*HEADER_BITS-1:0] spine_header [NUM_RANKS];
  logic [NUM_RANKS-1:0]             spine_valid [NUM_RANKS];
  logic [NUM_RANKS-1:0]             spine_pop [NUM_RANKS];

  // Partition test and event ports
  logic [NUM_RANKS-1:0]    bist_start;
  logic [NUM_RANKS-1:0]    bist_done;
  logic [NUM_RANKS*12-1:0] bist_fail;
  logic [NUM_RANKS-1:0]    ecc_corrected;
  logic [NUM_RANKS-1:0]    ecc_uncorrected;

  a2a_ingress_parser #(
    .LINK           (0),
    .FIFO_DEPTH     (INGRESS_FIFO_DEPTH),
    .CREDIT_HOLDOFF (CREDIT_HOLDOFF)
  ) u_parser0 (
    .core_clk       (core_clk),
    .rst_n          (band_rst_n[0]),
    .scan_en        (scan_en),
    .ingress_valid  (ingress0_valid),
    .ingress_data   (ingress0_data),
    .ingress_header (ingress0_header),
    .ingress_credit (ingress0_credit),
    .beat_valid     (parser_valid[0]),
    .beat_data      (parser_data[0]),
    .beat_header    (parser_header[0]),
    .pop            (parser_pop[0]),
    .released       (link_released[0]),
    .dropped        (link_dropped[0])
  );

  a2a_ingress_parser #(
    .LINK           (1),
    .FIFO_DEPTH     (INGRESS_FIFO_DEPTH),
    .CREDIT_HOLDOFF (CREDIT_HOLDOFF)
  ) u_parser1 (
    .core_clk       (core_clk),
    .rst_n          (band_rst_n[1]),
    .scan_en        (scan_en),
    .ingress_valid  (ingress1_valid),
    .ingress_data   (ingress1_data),
    .ingress_header (ingress1_header),
    .ingress_credit (ingress1_credit),
    .beat_valid     (parser_valid[1]),
    .beat_data      (parser_data[1]),
    .beat_header    (parser_header[1]),
    .pop            (parser_pop[1]),
    .released       (link_released[1]),
    .dropped        (link_dropped[1])
  );

  a2a_ingress_parser #(
    .LINK           (2),
    .FIFO_DEPTH     (INGRESS_FIFO_DEPTH),
    .CREDIT_HOLDOFF (CREDIT_HOLDOFF)
  ) u_parser2 (
    .core_clk       (core_clk),
    .rst_n          (band_rst_n[2]),
    .scan_en        (scan_en),
    .ingress_valid  (ingress2_valid),
    .ingress_data   (ingress2_data),
    .ingress_header (ingress2_header),
    .ingress_credit (ingress2_credit),
    .beat_valid     (parser_valid[2]),
    .beat_data      (parser_data[2]),
    .beat_header    (parser_header[2]),
    .pop            (parser_pop[2]),
    .released       (link_released[2]),
    .dropped        (link_dropped[2])
  );

  a2a_ingress_parser #(
    .LINK           (3),
    .FIFO_DEPTH     (INGRESS_FIFO_DEPTH),
    .CREDIT_HOLDOFF (CREDIT_HOLDOFF)
  ) u_parser3 (
    .core_clk       (core_clk),
    .rst_n          (band_rst_n[3]),
    .scan_en        (scan_en),
    .ingress_valid  (ingress3_valid),
    .ingress_data   (ingress3_data),
    .ingress_header (ingress3_header),
    .ingress_credit (ingress3_credit),
    .beat_valid     (parser_valid[3]),
    .beat_data      (parser_data[3]),
    .beat_header    (parser_header[3]),
    .pop            (parser_pop[3]),
    .released       (link_released[3]),
    .dropped        (link_dropped[3])
  );

  a2a_ingress_parser #(
    .LINK           (4),
    .FIFO_DEPTH     (INGRESS_FIFO_DEPTH),
    .CREDIT_HOLDOFF (CREDIT_HOLDOFF)
  ) u_parser4 (
    .core_clk       (core_clk),
    .rst_n          (band_rst_n[4]),
    .scan_en        (scan_en),
    .ingress_valid  (ingress4_valid),
    .ingress_data   (ingress4_data),
    .ingress_header (ingress4_header),
    .ingress_credit (ingress4_credit),
    .beat_valid     (parser_valid[4]),
    .beat_data      (parser_data[4]),
    .beat_header    (parser_header[4]),
    .pop            (parser_pop[4]),
    .released       (link_released[4]),
    .dropped        (link_dropped[4])
  );

  a2a_ingress_parser #(
    .LINK           (5),
    .FIFO_DEPTH     (INGRESS_FIFO_DEPTH),
    .CREDIT_HOLDOFF (CREDIT_HOLDOFF)
  ) u_parser5 (
    .core_clk       (core_clk),
    .rst_n          (band_rst_n[5]),
    .scan_en        (scan_en),
    .ingress_valid  (ingress5_valid),
    .ingress_data   (ingress5_data),
    .ingress_header (ingress5_header),
    .ingress_credit (ingress5_credit),
    .beat_valid     (parser_valid[5]),
    .beat_data      (parser_data[5]),
    .beat_header    (parser_header[5]),
    .pop            (parser_pop[5]),
    .released       (link_released[5]),
    .dropped        (link_dropped[5])
  );

  a2a_ingress_parser #(
    .LINK           (6),
    .FIFO_DEPTH     (INGRESS_FIFO_DEPTH),
    .CREDIT_HOLDOFF (CREDIT_HOLDOFF)
  ) u_parser6 (
    .core_clk       (core_clk),
    .rst_n          (band_rst_n[6]),
    .scan_en        (scan_en),
    .ingress_valid  (ingress6_valid),
    .ingress_data   (ingress6_data),
    .ingress_header (ingress6_header),
    .ingress_credit (ingress6_credit),
    .beat_valid     (parser_valid[6]),
    .beat_data      (parser_data[6]),
    .beat_header    (parser_header[6]),
    .pop            (parser_pop[6]),
    .released       (link_released[6]),
    .dropped        (link_dropped[6])
  );

  a2a_ingress_parser #(
    .LINK           (7),
    .FIFO_DEPTH     (INGRESS_FIFO_DEPTH),
    .CREDIT_HOLDOFF (CREDIT_HOLDOFF)
  ) u_parser7 (
    .core_clk       (core_clk),
    .rst_n          (band_rst_n[7]),
    .scan_en        (scan_en),
    .ingress_valid  (ingress7_valid),
    .ingress_data   (ingress7_data),
    .ingress_header (ingress7_header),
    .ingress_credit (ingress7_credit),
    .beat_valid     (parser_valid[7]),
    .beat_data      (parser_data[7]),
    .beat_header    (parser_header[7]),
    .pop            (parser_pop[7]),
    .released       (link_released[7]),
    .dropped        (link_dropped[7])
  );

  // Spine hub
  logic [HALF*NUM_RANKS-1:0]        hub_valid_in;
  logic [HALF*NUM_RANKS-1:0]        hub_valid;
  logic [NUM_RANKS*BEAT_BITS-1:0]   hub_data;
  logic [NUM_RANKS*HEADER_BITS-1:0] hub_header;
  logic [HALF*NUM_RANKS-1:0]        hub_pop_in;
  logic [HALF*NUM_RANKS-1:0]        hub_pop;

  a2a_spine_hub u_spine_hub (
    .core_clk     (core_clk),
    .rst_n        (hub_rst_n),
    .scan_en      (scan_en),
    .far_valid_in (hub_valid_in),
    .link_data    ({parser_data[7], parser_data[6], parser_data[5], parser_data[4], parser_data[3], parser_data[2], parser_data[1], parser_data[0]}),
    .link_header  ({parser_header[7], parser_header[6], parser_header[5], parser_header[4], parser_header[3], parser_header[2], parser_header[1], parser_header[0]}),
    .far_valid    (hub_valid),
    .far_data     (hub_data),
    .far_header   (hub_header),
    .far_pop_in   (hub_pop_in),
    .far_pop      (hub_pop)
  );

  // Spine wiring
  // A partition in the link's own half takes the parser's output register
  // and returns its pop straight to the parser. The other half goes through
  // the hub both ways.
  for (genvar p = 0; p < NUM_RANKS; p++) begin : gen_partition
    for (genvar s = 0; s < NUM_RANKS; s++) begin : gen_link
      if (s / HALF == p / HALF) begin : gen_near
        assign spine_valid[p][s] = parser_valid[s][p];
        assign spine_data[p][BEAT_BITS*s +: BEAT_BITS] = parser_data[s];
        assign spine_header[p][HEADER_BITS*s +: HEADER_BITS] = parser_header[s];
        assign parser_pop[s][p] = spine_pop[p][s];
      end else begin : gen_far
        assign hub_valid_in[HALF*s + p % HALF] = parser_valid[s][p];
        assign spine_valid[p][s] = hub_valid[HALF*s + p % HALF];
        assign spine_data[p][BEAT_BITS*s +: BEAT_BITS] = hub_data[BEAT_BITS*s +: BEAT_BITS];
        assign spine_header[p][HEADER_BITS*s +: HEADER_BITS] = hub_header[HEADER_BITS*s +: HEADER_BITS];
        assign hub_pop_in[HALF*s + p % HALF] = spine_pop[p][s];
        assign parser_pop[s][p] = hub_pop[HALF*s + p % HALF];
      end
    end
  end

  a2a_partition u_partition0 (
    .core_clk        (core_clk),
    .rst_n           (band_rst_n[0]),
    .rank            (3'd0),
    .spine_data      (spine_data[0]),
    .spine_header    (spine_header[0]),
    .spine_valid     (spine_valid[0]),
    .spine_pop       (spine_pop[0]),
    .egress_valid    (egress0_valid),
    .egress_data     (egress0_data),
    .egress_header   (egress0_header),
    .egress_error    (egress0_error),
    .egress_ready    (egress0_ready),
    .bist_start      (bist_start[0]),
    .bist_done       (bist_done[0]),
    .bist_fail       (bist_fail[11:0]),
    .ecc_corrected   (ecc_corrected[0]),
    .ecc_uncorrected (ecc_uncorrected[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:8]),
    .scan_out        (scan_out[13:8])
  );

  a2a_partition u_partition1 (
    .core_clk        (core_clk),
    .rst_n           (band_rst_n[1]),
    .rank            (3'd1),
    .spine_data      (spine_data[1]),
    .spine_header    (spine_header[1]),
    .spine_valid     (spine_valid[1]),
    .spine_pop       (spine_pop[1]),
    .egress_valid    (egress1_valid),
    .egress_data     (egress1_data),
    .egress_header   (egress1_header),
    .egress_error    (egress1_error),
    .egress_ready    (egress1_ready),
    .bist_start      (bist_start[1]),
    .bist_done       (bist_done[1]),
    .bist_fail       (bist_fail[23:12]),
    .ecc_corrected   (ecc_corrected[1]),
    .ecc_uncorrected (ecc_uncorrected[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:14]),
    .scan_out        (scan_out[19:14])
  );

  a2a_partition u_partition2 (
    .core_clk        (core_clk),
    .rst_n           (band_rst_n[2]),
    .rank            (3'd2),
    .spine_data      (spine_data[2]),
    .spine_header    (spine_header[2]),
    .spine_valid     (spine_valid[2]),
    .spine_pop       (spine_pop[2]),
    .egress_valid    (egress2_valid),
    .egress_data     (egress2_data),
    .egress_header   (egress2_header),
    .egress_error    (egress2_error),
    .egress_ready    (egress2_ready),
    .bist_start      (bist_start[2]),
    .bist_done       (bist_done[2]),
    .bist_fail       (bist_fail[35:24]),
    .ecc_corrected   (ecc_corrected[2]),
    .ecc_uncorrected (ecc_uncorrected[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[25:20]),
    .scan_out        (scan_out[25:20])
  );

  a2a_partition u_partition3 (
    .core_clk        (core_clk),
    .rst_n           (band_rst_n[3]),
    .rank            (3'd3),
    .spine_data      (spine_data[3]),
    .spine_header    (spine_header[3]),
    .spine_valid     (spine_valid[3]),
    .spine_pop       (spine_pop[3]),
    .egress_valid    (egress3_valid),
    .egress_data     (egress3_data),
    .egress_header   (egress3_header),
    .egress_error    (egress3_error),
    .egress_ready    (egress3_ready),
    .bist_start      (bist_start[3]),
    .bist_done       (bist_done[3]),
    .bist_fail       (bist_fail[47:36]),
    .ecc_corrected   (ecc_corrected[3]),
    .ecc_uncorrected (ecc_uncorrected[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:26]),
    .scan_out        (scan_out[31:26])
  );

  a2a_partition u_partition4 (
    .core_clk        (core_clk),
    .rst_n           (band_rst_n[4]),
    .rank            (3'd4),
    .spine_data      (spine_data[4]),
    .spine_header    (spine_header[4]),
    .spine_valid     (spine_valid[4]),
    .spine_pop       (spine_pop[4]),
    .egress_valid    (egress4_valid),
    .egress_data     (egress4_data),
    .egress_header   (egress4_header),
    .egress_error    (egress4_error),
    .egress_ready    (egress4_ready),
    .bist_start      (bist_start[4]),
    .bist_done       (bist_done[4]),
    .bist_fail       (bist_fail[59:48]),
    .ecc_corrected   (ecc_corrected[4]),
    .ecc_uncorrected (ecc_uncorrected[4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[37:32]),
    .scan_out        (scan_out[37:32])
  );

  a2a_partition u_partition5 (
    .core_clk        (core_clk),
    .rst_n           (band_rst_n[5]),
    .rank            (3'd5),
    .spine_data      (spine_data[5]),
    .spine_header    (spine_header[5]),
    .spine_valid     (spine_valid[5]),
    .spine_pop       (spine_pop[5]),
    .egress_valid    (egress5_valid),
    .egress_data     (egress5_data),
    .egress_header   (egress5_header),
    .egress_error    (egress5_error),
    .egress_ready    (egress5_ready),
    .bist_start      (bist_start[5]),
    .bist_done       (bist_done[5]),
    .bist_fail       (bist_fail[71:60]),
    .ecc_corrected   (ecc_corrected[5]),
    .ecc_uncorrected (ecc_uncorrected[5]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[43:38]),
    .scan_out        (scan_out[43:38])
  );

  a2a_partition u_partition6 (
    .core_clk        (core_clk),
    .rst_n           (band_rst_n[6]),
    .rank            (3'd6),
    .spine_data      (spine_data[6]),
    .spine_header    (spine_header[6]),
    .spine_valid     (spine_valid[6]),
    .spine_pop       (spine_pop[6]),
    .egress_valid    (egress6_valid),
    .egress_data     (egress6_data),
    .egress_header   (egress6_header),
    .egress_error    (egress6_error),
    .egress_ready    (egress6_ready),
    .bist_start      (bist_start[6]),
    .bist_done       (bist_done[6]),
    .bist_fail       (bist_fail[83:72]),
    .ecc_corrected   (ecc_corrected[6]),
    .ecc_uncorrected (ecc_uncorrected[6]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[49:44]),
    .scan_out        (scan_out[49:44])
  );

  a2a_partition u_partition7 (
    .core_clk        (core_clk),
    .rst_n           (band_rst_n[7]),
    .rank            (3'd7),
    .spine_data      (spine_data[7]),
    .spine_header    (spine_header[7]),
    .spine_valid     (spine_valid[7]),
    .spine_pop       (spine_pop[7]),
    .egress_valid    (egress7_valid),
    .egress_data     (egress7_data),
    .egress_header   (egress7_header),
    .egress_error    (egress7_error),
    .egress_ready    (egress7_ready),
    .bist_start      (bist_start[7]),
    .bist_done       (bist_done[7]),
    .bist_fail       (bist_fail[95:84]),
    .ecc_corrected   (ecc_corrected[7]),
    .ecc_uncorrected (ecc_uncorrected[7]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:50]),
    .scan_out        (scan_out[55:50])
  );

  // Top chains are stitched at layout
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Band relays
  // Status of band p, from its partition and parser: released, dropped,
  // uncorrected, corrected, fail[11:0], done.
  localparam int STATUS_BITS = 17;

  logic [NUM_RANKS-1:0]             sequencer_start;
  logic [NUM_RANKS*STATUS_BITS-1:0] band_status;
  logic [NUM_RANKS*STATUS_BITS-1:0] relayed_status;
  logic [NUM_RANKS-1:0]             relayed_released;
  logic [NUM_RANKS-1:0]             relayed_dropped;
  logic [NUM_RANKS-1:0]             relayed_corrected;
  logic [NUM_RANKS-1:0]             relayed_uncorrected;
  logic [NUM_RANKS-1:0]             relayed_done;
  logic [NUM_RANKS*12-1:0]          relayed_fail;

  for (genvar p = 0; p < NUM_RANKS; p++) begin : gen_band_status
    assign band_status[STATUS_BITS*p +: STATUS_BITS] = {link_released[p], link_dropped[p], ecc_uncorrected[p],
                                                        ecc_corrected[p], bist_fail[12*p +: 12], bist_done[p]};
    assign {relayed_released[p], relayed_dropped[p], relayed_uncorrected[p], relayed_corrected[p],
            relayed_fail[12*p +: 12], relayed_done[p]} = relayed_status[STATUS_BITS*p +: STATUS_BITS];
  end

  a2a_band_relay #(
    .STATUS_BITS (STATUS_BITS)
  ) u_band_relay (
    .core_clk   (core_clk),
    .band_rst_n (band_rst_n),
    .start_in   (sequencer_start),
    .start_out  (bist_start),
    .status_in  (band_status),
    .status_out (relayed_status)
  );

  // Test access
  logic                    bist_running;
  logic [NUM_RANKS-1:0]    bist_done_report;
  logic [NUM_RANKS*12-1:0] bist_fail_report;

  a2a_test_access u_test_access (
    .tck              (tck_clock),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .core_clk         (core_clk),
    .rst_n            (bist_rst_n),
    .bist_start       (sequencer_start),
    .bist_done        (relayed_done),
    .bist_fail        (relayed_fail),
    .bist_running     (bist_running),
    .bist_done_report (bist_done_report),
    .bist_fail_report (bist_fail_report)
  );

  // Register port
  a2a_register_port u_register_port (
    .core_clk        (core_clk),
    .rst_n           (register_rst_n),
    .cfg_clk         (cfg_clock),
    .cfg_rst_n       (cfg_side_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .link_released   (relayed_released),
    .link_dropped    (relayed_dropped),
    .ecc_corrected   (relayed_corrected),
    .ecc_uncorrected (relayed_uncorrected),
    .bist_running    (bist_running),
    .bist_done       (bist_done_report),
    .bist_fail       (bist_fail_report)
  );

endmodule
