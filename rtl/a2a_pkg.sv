// Shared widths and header fields of the transpose engine
package a2a_pkg;

  // Group size
  localparam int NUM_RANKS = 8;
  localparam int RANK_BITS = 3;

  // Link beat
  localparam int BEAT_BITS = 256;
  localparam int HEADER_BITS = 16;
  localparam int ID_BITS = 7;
  localparam int BEATS_PER_MESSAGE = 64;
  localparam int BEATS_PER_CHUNK = 8;

  // Header fields
  localparam int HEADER_ID_LSB = 9;
  localparam int HEADER_SOURCE_LSB = 6;
  localparam int HEADER_BEAT_LSB = 0;

  // Bank geometry
  localparam int COLUMNS_PER_BANK = 4;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDRESS_BITS = 8;
  localparam int WORD_BITS = 64;
  localparam int CHECK_BITS = 8;
  localparam int WORDS_PER_BEAT = BEAT_BITS / WORD_BITS;
  localparam int BANK_WIDTH = BEAT_BITS + WORDS_PER_BEAT * CHECK_BITS;

  function automatic logic [ID_BITS-1:0] header_id(input logic [HEADER_BITS-1:0] header);
    return header[HEADER_ID_LSB +: ID_BITS];
  endfunction

  function automatic logic [RANK_BITS-1:0] header_source(input logic [HEADER_BITS-1:0] header);
    return header[HEADER_SOURCE_LSB +: RANK_BITS];
  endfunction

  function automatic logic [5:0] header_beat(input logic [HEADER_BITS-1:0] header);
    return header[HEADER_BEAT_LSB +: 6];
  endfunction

endpackage
