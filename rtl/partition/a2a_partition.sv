// One destination rank of the transpose engine
//
// Beats from the eight sources wait in two-entry input buffers until the
// column allocator has given them a slot, and the per-bank arbiters then move
// up to one beat per bank and cycle through the crossbar and ECC encoder into
// the banks. Complete columns drain one beat a cycle in source-rank order
// through the ECC decoder and the egress buffer. March BIST takes all banks
// once the datapath is idle.
module a2a_partition
  import a2a_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic [RANK_BITS-1:0]              rank,

  input  logic [NUM_RANKS*BEAT_BITS-1:0]    spine_data,
  input  logic [NUM_RANKS*HEADER_BITS-1:0]  spine_header,
  input  logic [NUM_RANKS-1:0]              spine_valid,
  output logic [NUM_RANKS-1:0]              spine_pop,

  output logic                              egress_valid,
  output logic [BEAT_BITS-1:0]              egress_data,
  output logic [HEADER_BITS-1:0]            egress_header,
  output logic                              egress_error,
  input  logic                              egress_ready,

  input  logic                              bist_start,
  output logic                              bist_done,
  output logic [3*NUM_BANKS-1:0]            bist_fail,
  output logic                              ecc_corrected,
  output logic                              ecc_uncorrected,

  input  logic                              scan_mode,
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]                        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]                        scan_out
);

  localparam int SLOT_BITS = $clog2(NUM_BANKS) + 2;
  localparam int NUM_SLOTS = NUM_BANKS * COLUMNS_PER_BANK;

  // The prefetch buffer covers the five cycles from a read issue to the
  // credit that the beat returns on entering the skid.
  localparam int EGRESS_DEPTH = 5;

  // Lookup
  logic [NUM_RANKS-1:0]                 lookup_valid;
  logic [NUM_RANKS-1:0][ID_BITS-1:0]    lookup_id;
  logic [NUM_RANKS-1:0][NUM_SLOTS-1:0]  lookup_match;
  logic [NUM_RANKS-1:0]                 resolve;
  logic [NUM_RANKS-1:0][SLOT_BITS-1:0]  resolve_slot;
  logic [NUM_RANKS-1:0][NUM_BANKS-1:0]  resolve_bank;
  logic [NUM_SLOTS-1:0]                 slot_released;

  // Arbitration and writes
  logic [NUM_RANKS-1:0][NUM_BANKS-1:0]  head_request;
  logic [NUM_RANKS-1:0]                 head_grant;
  logic [NUM_BANKS-1:0][NUM_RANKS-1:0]  bank_grant;
  logic [NUM_RANKS-1:0][BANK_WIDTH-1:0] granted_word;
  logic [NUM_RANKS-1:0][1:0]            granted_column;
  logic [NUM_RANKS-1:0][2:0]            granted_beat;
  logic [NUM_BANKS-1:0]                 write_valid;
  logic [NUM_BANKS-1:0][1:0]            write_column;

  // Drain
  logic [NUM_SLOTS-1:0]                 column_complete;
  logic [NUM_SLOTS-1:0][ID_BITS-1:0]    slot_id;
  logic [NUM_SLOTS-1:0]                 slot_open;
  logic                                 allocated;
  logic [ID_BITS-1:0]                   allocated_id;
  logic [NUM_SLOTS-1:0]                 allocated_slot;
  logic [NUM_SLOTS-1:0]                 slot_free;
  logic [NUM_BANKS-1:0]                 bank_reserved;
  logic [NUM_BANKS-1:0]                 read_request;
  logic [BANK_ADDRESS_BITS-1:0]         read_address;
  logic                                 tag_valid;
  logic [NUM_BANKS-1:0]                 tag_bank;
  logic [ID_BITS-1:0]                   tag_id;
  logic [5:0]                           tag_position;
  logic                                 credit_return;

  // Decoded beat
  logic                                 beat_valid;
  logic [BEAT_BITS-1:0]                 beat_data;
  logic [HEADER_BITS-1:0]               beat_header;
  logic                                 beat_error;

  // BIST
  logic                                 table_empty;
  logic                                 allocation_hold;
  logic                                 table_clear;
  logic                                 bist_active;
  logic                                 bist_write;
  logic                                 bist_data;
  logic [BANK_ADDRESS_BITS-1:0]         bist_address;

  // Banks
  logic [NUM_BANKS-1:0]                 bank_enable;
  logic [NUM_BANKS-1:0]                 bank_write;
  logic [NUM_BANKS-1:0][BANK_ADDRESS_BITS-1:0] bank_address;
  logic [NUM_BANKS-1:0][BANK_WIDTH-1:0] bank_data;
  logic [NUM_BANKS-1:0][BANK_WIDTH-1:0] bank_read_data;

  a2a_input_buffer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_input_buffer (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .spine_data     (spine_data),
    .spine_header   (spine_header),
    .spine_valid    (spine_valid),
    .spine_pop      (spine_pop),
    .slot_id        (slot_id),
    .slot_open      (slot_open),
    .allocated      (allocated),
    .allocated_id   (allocated_id),
    .allocated_slot (allocated_slot),
    .lookup_valid   (lookup_valid),
    .lookup_id      (lookup_id),
    .lookup_match   (lookup_match),
    .resolve        (resolve),
    .resolve_slot   (resolve_slot),
    .resolve_bank   (resolve_bank),
    .slot_released  (slot_released),
    .head_request   (head_request),
    .head_grant     (head_grant),
    .granted_word   (granted_word),
    .granted_column (granted_column),
    .granted_beat   (granted_beat)
  );

  a2a_column_allocator #(
    .NUM_BANKS (NUM_BANKS)
  ) u_column_allocator (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .lookup_valid    (lookup_valid),
    .lookup_id       (lookup_id),
    .lookup_match    (lookup_match),
    .resolve         (resolve),
    .resolve_slot    (resolve_slot),
    .resolve_bank    (resolve_bank),
    .slot_released   (slot_released),
    .write_valid     (write_valid),
    .write_column    (write_column),
    .bank_reserved   (bank_reserved),
    .slot_free       (slot_free),
    .column_complete (column_complete),
    .slot_id         (slot_id),
    .slot_open       (slot_open),
    .allocated       (allocated),
    .allocated_id    (allocated_id),
    .allocated_slot  (allocated_slot),
    .allocation_hold (allocation_hold),
    .table_clear     (table_clear),
    .table_empty     (table_empty)
  );

  a2a_write_arbiter #(
    .NUM_BANKS (NUM_BANKS)
  ) u_write_arbiter (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .head_request  (head_request),
    .bank_reserved (bank_reserved),
    .head_grant    (head_grant),
    .bank_grant    (bank_grant)
  );

  a2a_write_path #(
    .NUM_BANKS (NUM_BANKS)
  ) u_write_path (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .bank_grant     (bank_grant),
    .granted_word   (granted_word),
    .granted_column (granted_column),
    .granted_beat   (granted_beat),
    .write_valid    (write_valid),
    .write_column   (write_column),
    .read_request   (read_request),
    .read_address   (read_address),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_data      (bist_data),
    .bist_address   (bist_address),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_data      (bank_data)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    a2a_bank u_bank (
      .clk          (core_clk),
      .scan_mode    (scan_mode),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (bank_data[bank]),
      .read_data    (bank_read_data[bank])
    );
  end

  a2a_column_drain #(
    .NUM_BANKS    (NUM_BANKS),
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_column_drain (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .column_complete (column_complete),
    .slot_id         (slot_id),
    .table_clear     (table_clear),
    .slot_free       (slot_free),
    .bank_reserved   (bank_reserved),
    .read_request    (read_request),
    .read_address    (read_address),
    .credit_return   (credit_return),
    .tag_valid       (tag_valid),
    .tag_bank        (tag_bank),
    .tag_id          (tag_id),
    .tag_position    (tag_position)
  );

  a2a_ecc_decoder #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ecc_decoder (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .rank            (rank),
    .bank_read_data  (bank_read_data),
    .tag_valid       (tag_valid),
    .tag_bank        (tag_bank),
    .tag_id          (tag_id),
    .tag_position    (tag_position),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_header     (beat_header),
    .beat_error      (beat_error),
    .ecc_corrected   (ecc_corrected),
    .ecc_uncorrected (ecc_uncorrected)
  );

  a2a_egress_fifo #(
    .DEPTH (EGRESS_DEPTH)
  ) u_egress_fifo (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_header   (beat_header),
    .beat_error    (beat_error),
    .credit_return (credit_return),
    .egress_valid  (egress_valid),
    .egress_data   (egress_data),
    .egress_header (egress_header),
    .egress_error  (egress_error),
    .egress_ready  (egress_ready)
  );

  a2a_march_bist #(
    .NUM_BANKS (NUM_BANKS)
  ) u_march_bist (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .table_empty     (table_empty),
    .allocation_hold (allocation_hold),
    .table_clear     (table_clear),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_data       (bist_data),
    .bist_address    (bist_address),
    .bank_read_data  (bank_read_data)
  );

  // Scan chains are stitched at layout
  assign scan_out = '0;

endmodule
