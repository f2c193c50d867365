// Write crossbar and the input registers of every bank
//
// A beat granted in one cycle crosses to its bank in the next, with the check
// bytes that the input buffer computed, and lands in the bank's input
// register, which the macro captures a cycle later. The same registers carry
// the drain's reads and the BIST operations. Their multiplexers sit on the D
// side, so the paths from the registers to the macros carry no logic.
module a2a_write_path
  import a2a_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  input  logic [NUM_BANKS-1:0][NUM_RANKS-1:0]   bank_grant,
  input  logic [NUM_RANKS-1:0][BANK_WIDTH-1:0]  granted_word,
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

  // Macro slices of a bank word: data low, data high, check bits
  localparam int SLICES = 3;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic [BANK_WIDTH-1:0]             word;
    logic [2:0]                        source;
    logic [2:0]                        beat;
    logic [BANK_ADDRESS_BITS-1:0]      write_address;

    // Crossbar
    always_comb begin
      word = '0;
      write_column[bank] = '0;
      beat = '0;
      source = '0;
      for (int index = 0; index < NUM_RANKS; index++) begin
        word = word | (bank_grant[bank][index] ? granted_word[index] : '0);
        write_column[bank] = write_column[bank] | (bank_grant[bank][index] ? granted_column[index] : '0);
        beat = beat | (bank_grant[bank][index] ? granted_beat[index] : '0);
        source = source | (bank_grant[bank][index] ? 3'(index) : '0);
      end
    end

    assign write_valid[bank] = |bank_grant[bank];
    assign write_address = {write_column[bank], source, beat};

    // BIST controls
    // Each bank, and each macro slice of its data, takes its own registered
    // copy of the sequencer's outputs. One copy would drive the D-side
    // multiplexers of all bank registers, about 1,150 loads.
    logic [SLICES-1:0]                 bist_select;
    logic [SLICES-1:0]                 bist_value;
    logic                              bist_write_copy;
    logic [BANK_ADDRESS_BITS-1:0]      bist_address_copy;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        bist_select <= '0;
      end else begin
        bist_select <= {SLICES{bist_active}};
      end
    end

    always_ff @(posedge core_clk) begin
      bist_value <= {SLICES{bist_data}};
      bist_write_copy <= bist_write;
      bist_address_copy <= bist_address;
    end

    // Bank input registers
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= bist_select[2] | write_valid[bank] | read_request[bank];
      end
    end

    always_ff @(posedge core_clk) begin
      if (bist_select[2]) begin
        bank_write[bank] <= bist_write_copy;
        bank_address[bank] <= bist_address_copy;
      end else begin
        bank_write[bank] <= write_valid[bank];
        bank_address[bank] <= read_request[bank] ? read_address : write_address;
      end

      bank_data[bank] <= {bist_select[2] ? {(BANK_WIDTH-BEAT_BITS){bist_value[2]}} : word[BANK_WIDTH-1:BEAT_BITS],
                          bist_select[1] ? {128{bist_value[1]}} : word[255:128],
                          bist_select[0] ? {128{bist_value[0]}} : word[127:0]};
    end

    // The drain reserves a bank a cycle before its first read, so a write
    // and a read never load the same register. The check waits for a known
    // reset, since the reset tree is unknown in the first cycles of a
    // four-state run, and until the reset has been seen low, since in a
    // two-state run of the top's netlists the reset relays start at random
    // values and may read high before any reset reaches the partition.
`ifndef SYNTHESIS
    logic reset_seen = 1'b0;
    always @(posedge core_clk) begin
      if (rst_n === 1'b0) begin
        reset_seen <= 1'b1;
      end
    end
    no_read_write_collision: assert property (
      @(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1) !(write_valid[bank] && read_request[bank])
    );
`endif
  end

endmodule
