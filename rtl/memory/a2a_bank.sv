// One bank of 256 words x 288 bits: data in two 256x128 macros, check bits in one 256x32
module a2a_bank (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [287:0] write_data,
  output logic [287:0] read_data
);

  // The enable is gated after its register, not on the D side, because scan
  // shift loads random values into every register in front of the macros.
  logic macro_enable;

  assign macro_enable = chip_enable & ~scan_mode;

  a2a_sram_256x128 u_data_low (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[127:0]),
    .read_data    (read_data[127:0])
  );

  a2a_sram_256x128 u_data_high (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[255:128]),
    .read_data    (read_data[255:128])
  );

  a2a_sram_256x32 u_check (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[287:256]),
    .read_data    (read_data[287:256])
  );

endmodule
