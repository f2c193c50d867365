// March C- test of every macro of the partition, all banks in parallel
//
// A start request first holds the column allocator, then waits until every
// slot has drained and the table is empty. The run then applies March C- over
// all 256 addresses, one operation a cycle through a copy register in each
// bank and the bank input registers. Each read is compared with the expected
// solid background in 16-bit groups as the macro returns it, and the groups
// are folded into each macro's sticky fail bit a cycle later. At the end the
// column table is cleared, because the run has overwritten every bank.
module a2a_march_bist
  import a2a_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int NUM_MACROS = NUM_BANKS * 3
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  input  logic                                  bist_start,
  output logic                                  bist_done,
  output logic [NUM_MACROS-1:0]                 bist_fail,

  input  logic                                  table_empty,
  output logic                                  allocation_hold,
  output logic                                  table_clear,

  output logic                                  bist_active,
  output logic                                  bist_write,
  output logic                                  bist_data,
  output logic [BANK_ADDRESS_BITS-1:0]          bist_address,
  input  logic [NUM_BANKS-1:0][BANK_WIDTH-1:0]  bank_read_data
);

  // March C-, one element per step:
  //   0 up w0, 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0), 5 up r0
  localparam int STEPS = 6;

  // An operation sits in the bank input registers two cycles after the
  // sequencer issues it and its read data leaves the macro in the cycle
  // after. The group compare is registered then, and the fail bits take it a
  // cycle later.
  localparam int COMPARE_DELAY = 4;
  localparam int GROUP_BITS = 16;
  localparam int DATA_GROUPS = 128 / GROUP_BITS;
  localparam int CHECK_GROUPS = 32 / GROUP_BITS;

  logic                         pending;
  logic [STEPS-1:0]             step;
  logic                         second_operation;
  logic [2:0]                   flush;
  logic                         descending;
  logic                         paired;
  logic                         read_operation;
  logic                         read_background;
  logic                         last_address;
  logic                         element_done;
  logic [BANK_ADDRESS_BITS-1:0] address_up;
  logic [BANK_ADDRESS_BITS-1:0] address_down;

  logic [COMPARE_DELAY-1:0]     compare_valid;
  logic [COMPARE_DELAY-2:0]     compare_background;

  // Element decode
  assign descending = step[3] | step[4];
  assign paired = |step[4:1];
  assign read_operation = ~step[0] & ~second_operation;
  assign read_background = step[2] | step[4];
  assign bist_write = ~read_operation;
  assign bist_data = step[1] | step[3];
  assign address_up = bist_address + 1'b1;
  assign address_down = bist_address - 1'b1;
  assign last_address = descending ? (bist_address == '0) : (&bist_address);
  assign element_done = last_address & (~paired | second_operation);

  // Sequencer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      bist_active <= 1'b0;
      bist_done <= 1'b0;
      flush <= '0;
      step <= '0;
      second_operation <= 1'b0;
      bist_address <= '0;
    end else begin
      if (bist_start & ~allocation_hold) begin
        pending <= 1'b1;
        bist_done <= 1'b0;
      end

      if (pending & table_empty) begin
        pending <= 1'b0;
        bist_active <= 1'b1;
        step <= STEPS'(1);
        second_operation <= 1'b0;
        bist_address <= '0;
      end

      if (bist_active) begin
        if (paired & ~second_operation) begin
          second_operation <= 1'b1;
        end else begin
          second_operation <= 1'b0;
          if (element_done) begin
            step <= step << 1;
            bist_address <= (step[2] | step[3]) ? '1 : '0;
            if (step[STEPS-1]) begin
              bist_active <= 1'b0;
              flush <= 3'(COMPARE_DELAY);
            end
          end else begin
            bist_address <= descending ? address_down : address_up;
          end
        end
      end

      // The last read reaches its fail bit four cycles after the last operation
      if (flush != '0) begin
        flush <= flush - 3'd1;
        if (flush == 3'd1) begin
          bist_done <= 1'b1;
        end
      end
    end
  end

  assign allocation_hold = pending | bist_active | (flush != '0);
  assign table_clear = flush == 3'd1;

  function automatic logic differs(input logic [GROUP_BITS-1:0] bits, input logic background);
    return background ? ~(&bits) : (|bits);
  endfunction

  // Compare pipeline
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      compare_valid <= '0;
    end else begin
      compare_valid <= {compare_valid[COMPARE_DELAY-2:0], bist_active & read_operation};
    end
  end

  always_ff @(posedge core_clk) begin
    compare_background <= {compare_background[COMPARE_DELAY-3:0], read_background};
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_compare
    logic [DATA_GROUPS-1:0]  low_mismatch;
    logic [DATA_GROUPS-1:0]  high_mismatch;
    logic [CHECK_GROUPS-1:0] check_mismatch;
    logic [2:0]              mismatch;

    // Group compare on the macro outputs
    always_ff @(posedge core_clk) begin
      for (int group = 0; group < DATA_GROUPS; group++) begin
        low_mismatch[group] <= differs(bank_read_data[bank][group*GROUP_BITS +: GROUP_BITS],
                                       compare_background[COMPARE_DELAY-2]);
        high_mismatch[group] <= differs(bank_read_data[bank][128 + group*GROUP_BITS +: GROUP_BITS],
                                        compare_background[COMPARE_DELAY-2]);
      end
      for (int group = 0; group < CHECK_GROUPS; group++) begin
        check_mismatch[group] <= differs(bank_read_data[bank][256 + group*GROUP_BITS +: GROUP_BITS],
                                         compare_background[COMPARE_DELAY-2]);
      end
    end

    assign mismatch = {|check_mismatch, |high_mismatch, |low_mismatch};

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        bist_fail[bank*3 +: 3] <= '0;
      end else if (bist_start & ~allocation_hold) begin
        bist_fail[bank*3 +: 3] <= '0;
      end else if (compare_valid[COMPARE_DELAY-1]) begin
        bist_fail[bank*3 +: 3] <= bist_fail[bank*3 +: 3] | mismatch;
      end
    end
  end

endmodule
