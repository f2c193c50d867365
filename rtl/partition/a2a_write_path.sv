// Write crossbar, ECC encoder and the input registers of every bank
//
// A beat granted in one cycle crosses to its bank in the next, gets four Hsiao
// check bytes and lands in the bank's input register, which the macro
// captures a cycle later. The same registers carry the drain's reads and the
// BIST operations. Their multiplexers sit on the D side, so the paths from
// the registers to the macros carry no logic.
module a2a_write_path
  import a2a_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  input  logic [NUM_BANKS-1:0][NUM_RANKS-1:0]   bank_grant,
  input  logic [NUM_RANKS-1:0][BEAT_BITS-1:0]   granted_data,
  input  logic [NUM_RANKS-1:0][1:0]             granted_column,
  input  logic [NUM_RANKS-1:0][2:0]             granted_beat,
  output logic [NUM_BANKS-1:0]                  write_valid,
  output logic [NUM_BANKS-1:0][1:0]             write_column,

  input  logic [NUM_BANKS-1:0]                  read_request,
  input  logic [BANK_ADDRESS_BITS-1:0]          read_address,

  input  logic                                  bist_active,
  input  logic                                  bist_write,
  input  logic                                  bist_data,
  input  logic [BANK_ADDRESS_BITS-1:0]          bist_address,

  output logic [NUM_BANKS-1:0]                  bank_enable,
  output logic [NUM_BANKS-1:0]                  bank_write,
  output logic [NUM_BANKS-1:0][BANK_ADDRESS_BITS-1:0] bank_address,
  output logic [NUM_BANKS-1:0][BANK_WIDTH-1:0]  bank_data
);

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic [BEAT_BITS-1:0]              data;
    logic [WORDS_PER_BEAT*CHECK_BITS-1:0] check;
    logic [2:0]                        source;
    logic [2:0]                        beat;
    logic [BANK_ADDRESS_BITS-1:0]      write_address;

    // Crossbar
    always_comb begin
      data = '0;
      write_column[bank] = '0;
      beat = '0;
      source = '0;
      for (int index = 0; index < NUM_RANKS; index++) begin
        data = data | (bank_grant[bank][index] ? granted_data[index] : '0);
        write_column[bank] = write_column[bank] | (bank_grant[bank][index] ? granted_column[index] : '0);
        beat = beat | (bank_grant[bank][index] ? granted_beat[index] : '0);
        source = source | (bank_grant[bank][index] ? 3'(index) : '0);
      end
    end

    assign write_valid[bank] = |bank_grant[bank];
    assign write_address = {write_column[bank], source, beat};

    // ECC encode
    for (genvar word = 0; word < WORDS_PER_BEAT; word++) begin : gen_word
      assign check[word*CHECK_BITS +: CHECK_BITS] = a2a_ecc_pkg::encode(data[word*WORD_BITS +: WORD_BITS]);
    end

    // Bank input registers
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= bist_active | write_valid[bank] | read_request[bank];
      end
    end

    always_ff @(posedge core_clk) begin
      if (bist_active) begin
        bank_write[bank] <= bist_write;
        bank_address[bank] <= bist_address;
        bank_data[bank] <= {BANK_WIDTH{bist_data}};
      end else begin
        bank_write[bank] <= write_valid[bank];
        bank_address[bank] <= read_request[bank] ? read_address : write_address;
        bank_data[bank] <= {check, data};
      end
    end

    // The drain reserves a bank a cycle before its first read, so a write
    // and a read never load the same register.
    no_read_write_collision: assert property (
      @(posedge core_clk) disable iff (!rst_n) !(write_valid[bank] && read_request[bank])
    );
  end

endmodule
