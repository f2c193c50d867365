// Band relays between the south end of the stack and each partition
//
// The BIST sequencer and the register file sit at the south end, while
// partition p and parser p sit in band p. Each signal to or from band p
// therefore passes one register in every band from 0 to p, so no wire spans
// more than one band. Stage k takes its reset from band k, which also keeps
// it in that band during placement.
module a2a_band_relay
  import a2a_pkg::*;
#(
  parameter int STATUS_BITS = 17
) (
  input  logic                               core_clk,
  input  logic [NUM_RANKS-1:0]               band_rst_n,

  input  logic [NUM_RANKS-1:0]               start_in,
  output logic [NUM_RANKS-1:0]               start_out,

  input  logic [NUM_RANKS*STATUS_BITS-1:0]   status_in,
  output logic [NUM_RANKS*STATUS_BITS-1:0]   status_out
);

  for (genvar p = 0; p < NUM_RANKS; p++) begin : gen_partition
    logic [p:0]             start_stage;
    logic [STATUS_BITS-1:0] status_stage [p+1];

    for (genvar k = 0; k <= p; k++) begin : gen_band
      logic [STATUS_BITS-1:0] status_next;
      logic                   start_next;

      // Start pulses travel north, status south
      if (k == 0) begin : gen_south
        assign start_next = start_in[p];
      end else begin : gen_inner
        assign start_next = start_stage[k-1];
      end

      if (k == p) begin : gen_north
        assign status_next = status_in[STATUS_BITS*p +: STATUS_BITS];
      end else begin : gen_below
        assign status_next = status_stage[k+1];
      end

      always_ff @(posedge core_clk) begin
        if (!band_rst_n[k]) begin
          start_stage[k] <= 1'b0;
          status_stage[k] <= '0;
        end else begin
          start_stage[k] <= start_next;
          status_stage[k] <= status_next;
        end
      end
    end

    assign start_out[p] = start_stage[p];
    assign status_out[STATUS_BITS*p +: STATUS_BITS] = status_stage[0];
  end

endmodule
