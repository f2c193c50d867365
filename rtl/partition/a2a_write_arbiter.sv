// Per-bank round-robin grant over the sources whose head beat targets the bank
module a2a_write_arbiter
  import a2a_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  input  logic [NUM_RANKS-1:0][NUM_BANKS-1:0]   head_request,
  input  logic [NUM_BANKS-1:0]                  bank_reserved,
  output logic [NUM_RANKS-1:0]                  head_grant,
  output logic [NUM_BANKS-1:0][NUM_RANKS-1:0]   bank_grant
);

  logic [NUM_BANKS-1:0][NUM_RANKS-1:0] grant;

  function automatic logic [NUM_RANKS-1:0] lowest(input logic [NUM_RANKS-1:0] request);
    logic [NUM_RANKS-1:0] pick;
    logic seen;
    pick = '0;
    seen = 1'b0;
    for (int index = 0; index < NUM_RANKS; index++) begin
      pick[index] = request[index] & ~seen;
      seen = seen | request[index];
    end
    return pick;
  endfunction

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic [NUM_RANKS-1:0] request;
    logic [NUM_RANKS-1:0] above_last;
    logic [NUM_RANKS-1:0] preferred;

    // Requests
    // A head only requests with a slot that is still live. The input buffer
    // drops the slot of any entry whose column is freed, which is the grant's
    // recheck of slot and ID, made a cycle early.
    for (genvar source = 0; source < NUM_RANKS; source++) begin : gen_request
      assign request[source] = head_request[source][bank] & ~bank_reserved[bank];
    end

    // Round robin from the source after the last grant
    assign preferred = request & above_last;
    assign grant[bank] = (|preferred) ? lowest(preferred) : lowest(request);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        above_last <= '1;
        bank_grant[bank] <= '0;
      end else begin
        bank_grant[bank] <= grant[bank];
        if (|request) begin
          for (int source = 0; source < NUM_RANKS; source++) begin
            above_last[source] <= |(grant[bank] & NUM_RANKS'((1 << source) - 1));
          end
        end
      end
    end
  end

  always_comb begin
    head_grant = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      head_grant = head_grant | grant[bank];
    end
  end

endmodule
