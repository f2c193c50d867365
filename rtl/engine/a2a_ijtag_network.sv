// IEEE 1687 network: one SIB per partition, then the sequencer register
//
// From tdi the scan path runs through the segments of SIB0 to SIB7 and then
// through SEQ to the TAP. An open SIB puts its partition's 14-bit BIST
// register in front of its own bit. BIST status comes in from the core
// through synchronizers, and the network clears in Test-Logic-Reset.
module a2a_ijtag_network
  import a2a_pkg::*;
(
  input  logic                    tck,
  input  logic                    test_logic_reset,
  input  logic                    capture,
  input  logic                    shift,
  input  logic                    update,
  input  logic                    tdi,
  output logic                    network_out,

  output logic [NUM_RANKS-1:0]    partition_start,
  output logic                    start_all,
  input  logic [NUM_RANKS-1:0]    bist_done,
  input  logic [NUM_RANKS*12-1:0] bist_fail
);

  localparam int REGISTER_BITS = 14;

  // BIST status into tck
  // done takes one stage more than the fail bits, so a captured done is
  // never newer than the fail bits captured with it.
  logic [NUM_RANKS-1:0]    done_seen;
  logic [NUM_RANKS*12-1:0] fail_seen;
  logic                    done_all;
  logic                    pass_all;

  for (genvar p = 0; p < NUM_RANKS; p++) begin : gen_done
    a2a_synchronizer #(.STAGES(3)) u_done_synchronizer (
      .clk (tck),
      .d   (bist_done[p]),
      .q   (done_seen[p])
    );
  end

  for (genvar b = 0; b < NUM_RANKS * 12; b++) begin : gen_fail
    a2a_synchronizer u_fail_synchronizer (
      .clk (tck),
      .d   (bist_fail[b]),
      .q   (fail_seen[b])
    );
  end

  assign done_all = &done_seen;
  assign pass_all = done_all && !(|fail_seen);

  // Segment inputs
  logic [NUM_RANKS-1:0]     sib_shift;
  logic [NUM_RANKS-1:0]     sib_open;
  logic [REGISTER_BITS-1:0] partition_register [NUM_RANKS];
  logic [NUM_RANKS-1:0]     segment_in;
  logic [3:0]               sequencer_register;

  assign segment_in = {sib_shift[NUM_RANKS-2:0], tdi};
  assign network_out = sequencer_register[0];

  // SIB segments
  always_ff @(posedge tck) begin
    for (int k = 0; k < NUM_RANKS; k++) begin
      if (test_logic_reset) begin
        sib_shift[k] <= 1'b0;
        sib_open[k] <= 1'b0;
        partition_register[k] <= '0;
      end else if (capture) begin
        sib_shift[k] <= sib_open[k];
        if (sib_open[k]) begin
          partition_register[k] <= {fail_seen[12*k +: 12], done_seen[k], partition_start[k]};
        end
      end else if (shift) begin
        if (sib_open[k]) begin
          partition_register[k] <= {segment_in[k], partition_register[k][REGISTER_BITS-1:1]};
          sib_shift[k] <= partition_register[k][0];
        end else begin
          sib_shift[k] <= segment_in[k];
        end
      end else if (update) begin
        sib_open[k] <= sib_shift[k];
      end
    end
  end

  // Sequencer register
  always_ff @(posedge tck) begin
    if (test_logic_reset) begin
      sequencer_register <= '0;
    end else if (capture) begin
      sequencer_register <= {1'b0, pass_all, done_all, start_all};
    end else if (shift) begin
      sequencer_register <= {sib_shift[NUM_RANKS-1], sequencer_register[3:1]};
    end
  end

  // Start bits
  // Each start bit crosses into the core alone, through one synchronizer, and
  // the core starts a run only on its rising edge. It clears at the first tck
  // edge in Test-Logic-Reset, with the rest of the network, one edge after the
  // indication rises; a fall is no rising edge, so the order in which the two
  // crossings arrive does not matter. An update can set it only after the TAP
  // has left Test-Logic-Reset.
  always_ff @(posedge tck) begin
    if (test_logic_reset) begin
      partition_start <= '0;
      start_all <= 1'b0;
    end else if (update) begin
      for (int k = 0; k < NUM_RANKS; k++) begin
        if (sib_open[k]) begin
          partition_start[k] <= partition_register[k][0];
        end
      end
      start_all <= sequencer_register[0];
    end
  end

endmodule
