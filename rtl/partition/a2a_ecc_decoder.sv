// Read data path: bank select, then syndrome and single-error correction
//
// The read tag follows the address into the macro, and the bank's word is
// picked into the read data register. The next cycle computes the four
// syndrome bytes and corrects the words into the beat register that feeds
// the egress buffer. A syndrome equal to a column of the code flips that bit
// (or only counts, for a check bit), and any other nonzero syndrome marks the
// beat uncorrectable and leaves the word as read.
module a2a_ecc_decoder
  import a2a_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  input  logic [RANK_BITS-1:0]                  rank,
  input  logic [NUM_BANKS-1:0][BANK_WIDTH-1:0]  bank_read_data,
  input  logic                                  tag_valid,
  input  logic [NUM_BANKS-1:0]                  tag_bank,
  input  logic [ID_BITS-1:0]                    tag_id,
  input  logic [5:0]                            tag_position,

  output logic                                  beat_valid,
  output logic [BEAT_BITS-1:0]                  beat_data,
  output logic [HEADER_BITS-1:0]                beat_header,
  output logic                                  beat_error,
  output logic                                  ecc_corrected,
  output logic                                  ecc_uncorrected
);

  localparam int TAG_BITS = ID_BITS + 6;

  logic                                 macro_valid;
  logic [NUM_BANKS-1:0]                 macro_bank;
  logic [TAG_BITS-1:0]                  macro_tag;

  logic                                 read_valid;
  logic [BANK_WIDTH-1:0]                read_word;
  logic [ID_BITS-1:0]                   read_id;
  logic [5:0]                           read_position;

  logic [WORDS_PER_BEAT-1:0][CHECK_BITS-1:0] syndrome;
  logic [WORDS_PER_BEAT-1:0]            word_corrected;
  logic [WORDS_PER_BEAT-1:0]            word_failed;
  logic [BEAT_BITS-1:0]                 corrected_data;
  logic                                 beat_corrected;

  // Macro access cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      read_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      macro_valid <= tag_valid;
      read_valid <= macro_valid;
      beat_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    macro_bank <= tag_bank;
    macro_tag <= {tag_id, tag_position};
  end

  // Bank select into the read data register
  always_ff @(posedge core_clk) begin
    logic [BANK_WIDTH-1:0] selected;
    selected = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      selected = selected | (macro_bank[bank] ? bank_read_data[bank] : '0);
    end
    read_word <= selected;
    {read_id, read_position} <= macro_tag;
  end

  // Syndrome and correction
  for (genvar word = 0; word < WORDS_PER_BEAT; word++) begin : gen_word
    logic [WORD_BITS-1:0]  data;
    logic [WORD_BITS-1:0]  flip;
    logic [CHECK_BITS-1:0] check_flip;

    assign data = read_word[word*WORD_BITS +: WORD_BITS];
    assign syndrome[word] = a2a_ecc_pkg::encode(data) ^ read_word[BEAT_BITS + word*CHECK_BITS +: CHECK_BITS];

    for (genvar position = 0; position < WORD_BITS; position++) begin : gen_data_bit
      localparam logic [CHECK_BITS-1:0] COLUMN = a2a_ecc_pkg::data_column(position);
      assign flip[position] = syndrome[word] == COLUMN;
    end

    for (genvar position = 0; position < CHECK_BITS; position++) begin : gen_check_bit
      assign check_flip[position] = syndrome[word] == CHECK_BITS'(1 << position);
    end

    assign word_corrected[word] = (|flip) | (|check_flip);
    assign word_failed[word] = (syndrome[word] != '0) & ~word_corrected[word];
    assign corrected_data[word*WORD_BITS +: WORD_BITS] = data ^ flip;
  end

  // Beat register
  // The egress register loads the error flag on idle cycles too, so it is
  // qualified here with the read. Unqualified, it carried the syndrome of
  // whatever the macros last returned, unknown after reset.
  always_ff @(posedge core_clk) begin
    beat_data <= corrected_data;
    beat_header <= {read_id, read_position[5:3], rank, read_position[2:0]};
    beat_error <= read_valid & (|word_failed);
    beat_corrected <= |word_corrected;
  end

  // Event pulses
  // A beat with an uncorrectable word counts only as uncorrectable, even when
  // another of its words was corrected.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrected <= 1'b0;
    end else begin
      ecc_corrected <= beat_valid & beat_corrected & ~beat_error;
      ecc_uncorrected <= beat_valid & beat_error;
    end
  end

endmodule
