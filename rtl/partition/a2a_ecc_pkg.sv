// Hsiao SEC-DED (72,64) code of the bank words
package a2a_ecc_pkg;

  localparam int DATA_BITS = 64;
  localparam int CHECK_BITS = 8;

  function automatic int ones_in(input logic [CHECK_BITS-1:0] value);
    int count;
    count = 0;
    for (int position = 0; position < CHECK_BITS; position++) begin
      count += int'(value[position]);
    end
    return count;
  endfunction

  // Data bits 0 to 55 take every weight-3 column in ascending order, and bits
  // 56 to 63 take the eight rotations of 8'h1F. Every row then holds 26 ones,
  // which keeps each check bit to a 26-input parity tree.
  function automatic logic [CHECK_BITS-1:0] data_column(input int index);
    logic [CHECK_BITS-1:0] column;
    int found;
    column = '0;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if (ones_in(CHECK_BITS'(value)) == 3) begin
        if (found == index) begin
          column = CHECK_BITS'(value);
        end
        found++;
      end
    end
    if (index >= 56) begin
      column = (8'h1F << (index - 56)) | (8'h1F >> (64 - index));
    end
    return column;
  endfunction

  function automatic logic [CHECK_BITS-1:0][DATA_BITS-1:0] row_masks();
    logic [CHECK_BITS-1:0][DATA_BITS-1:0] masks;
    logic [CHECK_BITS-1:0] column;
    masks = '0;
    for (int index = 0; index < DATA_BITS; index++) begin
      column = data_column(index);
      for (int row = 0; row < CHECK_BITS; row++) begin
        masks[row][index] = column[row];
      end
    end
    return masks;
  endfunction

  localparam logic [CHECK_BITS-1:0][DATA_BITS-1:0] ROW_MASK = row_masks();

  function automatic logic [CHECK_BITS-1:0] encode(input logic [DATA_BITS-1:0] data);
    logic [CHECK_BITS-1:0] check;
    for (int row = 0; row < CHECK_BITS; row++) begin
      check[row] = ^(data & ROW_MASK[row]);
    end
    return check;
  endfunction

endpackage
