// Ingress parser of one link, placed in the band of its partition
//
// Every beat lands in the input register, where we check it against the
// source's collective sequence. An accepted beat goes straight on to the
// output register when the FIFO is empty and its destination partition has
// a credit, and otherwise waits in the FIFO, whose head blocks until its
// destination has one. Each beat that leaves for the spine, and each beat the
// sequence check drops, is returned to the partner as one credit pulse.
module a2a_ingress_parser
  import a2a_pkg::*;
#(
  parameter int LINK = 0,
  parameter int FIFO_DEPTH = 4,
  parameter int CREDIT_HOLDOFF = 64
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   ingress_valid,
  input  logic [BEAT_BITS-1:0]   ingress_data,
  input  logic [HEADER_BITS-1:0] ingress_header,
  output logic                   ingress_credit,

  output logic [NUM_RANKS-1:0]   beat_valid,
  output logic [BEAT_BITS-1:0]   beat_data,
  output logic [HEADER_BITS-1:0] beat_header,
  input  logic [NUM_RANKS-1:0]   pop,

  output logic                   released,
  output logic                   dropped
);

  localparam int ENTRY_BITS = HEADER_BITS + BEAT_BITS;
  localparam int POINTER_BITS = FIFO_DEPTH > 1 ? $clog2(FIFO_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int OWED_BITS = $clog2(2 * FIFO_DEPTH + 1);
  localparam int HOLDOFF_BITS = CREDIT_HOLDOFF > 1 ? $clog2(CREDIT_HOLDOFF) : 1;
  localparam int POSITION_BITS = $clog2(BEATS_PER_MESSAGE);
  localparam int CHUNK_BEAT_BITS = $clog2(BEATS_PER_CHUNK);
  localparam int DESTINATION_LSB = HEADER_BEAT_LSB + CHUNK_BEAT_BITS;

  // Credit hold-off
  logic [HOLDOFF_BITS-1:0] holdoff_count;
  logic                    holdoff_end;

  assign holdoff_end = !released && holdoff_count == HOLDOFF_BITS'(CREDIT_HOLDOFF - 1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      holdoff_count <= '0;
      released <= 1'b0;
    end else if (!released) begin
      holdoff_count <= holdoff_count + 1'b1;
      released <= holdoff_end;
    end
  end

  // Input register
  // Both halves of the beat field are decoded to one-hot on the way in, so
  // the sequence check and credit lookup in the next cycle are AND-OR trees
  // rather than 64-way and 8-way multiplexers.
  logic                         link_open;
  logic                         in_valid;
  logic [ENTRY_BITS-1:0]        in_entry;
  logic                         in_source_match;
  logic [NUM_RANKS-1:0]         in_destination_select;
  logic [BEATS_PER_CHUNK-1:0]   in_chunk_beat_select;
  logic [RANK_BITS-1:0]         ingress_destination;
  logic [CHUNK_BEAT_BITS-1:0]   ingress_chunk_beat;

  assign ingress_destination = ingress_header[DESTINATION_LSB +: RANK_BITS];
  assign ingress_chunk_beat = ingress_header[HEADER_BEAT_LSB +: CHUNK_BEAT_BITS];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_open <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      link_open <= link_open | ingress_credit;
      in_valid <= ingress_valid & link_open;
    end
  end

  always_ff @(posedge core_clk) begin
    in_entry <= {ingress_header, ingress_data};
    in_source_match <= header_source(ingress_header) == RANK_BITS'(LINK);
    for (int d = 0; d < NUM_RANKS; d++) begin
      in_destination_select[d] <= ingress_destination == RANK_BITS'(d);
    end
    for (int b = 0; b < BEATS_PER_CHUNK; b++) begin
      in_chunk_beat_select[b] <= ingress_chunk_beat == CHUNK_BEAT_BITS'(b);
    end
  end

  logic [HEADER_BITS-1:0] in_header;
  logic [ID_BITS-1:0]     in_id;

  assign in_header = in_entry[ENTRY_BITS-1 -: HEADER_BITS];
  assign in_id = header_id(in_header);

  // Sequence check
  logic                         have_id;
  logic [ID_BITS-1:0]           current_id;
  logic [ID_BITS-1:0]           following_id;
  logic [BEATS_PER_MESSAGE-1:0] position_seen;
  logic [POSITION_BITS-1:0]     seen_count;
  logic                         sequence_ok;
  logic [BEATS_PER_MESSAGE-1:0] in_position_select;
  logic [NUM_RANKS-1:0]         seen_in_chunk;

  always_comb begin
    for (int d = 0; d < NUM_RANKS; d++) begin
      seen_in_chunk[d] = |(in_chunk_beat_select & position_seen[BEATS_PER_CHUNK*d +: BEATS_PER_CHUNK]);
      for (int b = 0; b < BEATS_PER_CHUNK; b++) begin
        in_position_select[BEATS_PER_CHUNK*d + b] = in_destination_select[d] & in_chunk_beat_select[b];
      end
    end
  end

  assign sequence_ok = in_source_match
                       && (!have_id || in_id == current_id)
                       && !(|(in_destination_select & seen_in_chunk));

  // FIFO state
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic                    fifo_empty;
  logic                    fifo_full;
  logic [ENTRY_BITS-1:0]   fifo_entry [FIFO_DEPTH];
  logic [ENTRY_BITS-1:0]   head_entry;
  logic [RANK_BITS-1:0]    head_destination;

  assign fifo_empty = fifo_count == '0;
  assign fifo_full = fifo_count == COUNT_BITS'(FIFO_DEPTH);
  assign head_entry = fifo_entry[read_pointer];
  assign head_destination = head_entry[BEAT_BITS + DESTINATION_LSB +: RANK_BITS];

  // Destination credits
  logic [1:0]           destination_credit [NUM_RANKS];
  logic [NUM_RANKS-1:0] credit_available;
  logic [NUM_RANKS-1:0] pop_received;

  always_comb begin
    for (int d = 0; d < NUM_RANKS; d++) begin
      credit_available[d] = destination_credit[d] != 2'd0;
    end
  end

  // Beat decisions
  logic                 in_accept;
  logic                 in_drop;
  logic                 sequence_drop;
  logic                 head_go;
  logic                 bypass_go;
  logic                 push;
  logic                 in_release;
  logic [NUM_RANKS-1:0] beat_valid_next;

  assign in_accept = in_valid && !fifo_full && sequence_ok;
  assign sequence_drop = in_valid && !fifo_full && !sequence_ok;
  assign in_drop = in_valid && !in_accept;
  assign head_go = !fifo_empty && credit_available[head_destination];
  assign bypass_go = fifo_empty && in_accept && |(in_destination_select & credit_available);
  assign push = in_accept && !bypass_go;
  assign in_release = sequence_drop || bypass_go;

  always_comb begin
    for (int d = 0; d < NUM_RANKS; d++) begin
      beat_valid_next[d] = (head_go && head_destination == RANK_BITS'(d))
                           || (bypass_go && in_destination_select[d]);
    end
  end

  // Sequence state
  // following_id is kept as a register so that no incrementer sits behind
  // the late accept decision.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      have_id <= 1'b0;
      current_id <= '0;
      following_id <= '0;
      position_seen <= '0;
      seen_count <= '0;
    end else if (in_accept) begin
      have_id <= 1'b1;
      seen_count <= seen_count + 1'b1;
      if (&seen_count) begin
        current_id <= following_id;
        following_id <= following_id + 1'b1;
        position_seen <= '0;
      end else begin
        if (!have_id) begin
          current_id <= in_id;
          following_id <= in_id + 1'b1;
        end
        position_seen <= position_seen | in_position_select;
      end
    end
  end

  // FIFO pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(FIFO_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (head_go) begin
        read_pointer <= read_pointer == POINTER_BITS'(FIFO_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (push && !head_go) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (head_go && !push) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  // FIFO entries
  // The input beat is written into the free entry at the write pointer on
  // every valid cycle, and only a push keeps it. This keeps the late
  // accept and credit decision off the 272 enables.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    a2a_clock_gate u_entry_clock_gate (
      .clk         (core_clk),
      .enable      (in_valid && !fifo_full && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_entry;
    end

    assign fifo_entry[i] = entry;
  end

  // Credit counters per destination
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pop_received <= '0;
      for (int d = 0; d < NUM_RANKS; d++) begin
        destination_credit[d] <= 2'd0;
      end
    end else begin
      pop_received <= pop;
      for (int d = 0; d < NUM_RANKS; d++) begin
        if (pop_received[d] && !beat_valid_next[d]) begin
          destination_credit[d] <= destination_credit[d] + 1'b1;
        end else if (beat_valid_next[d] && !pop_received[d]) begin
          destination_credit[d] <= destination_credit[d] - 1'b1;
        end
      end
    end
  end

  // Output register
  logic output_clk;

  a2a_clock_gate u_output_clock_gate (
    .clk         (core_clk),
    .enable      (!fifo_empty || in_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {beat_header, beat_data} <= fifo_empty ? in_entry : head_entry;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= beat_valid_next;
    end
  end

  // Credit return
  // A head beat and a dropped input beat can free two credits in one cycle,
  // so the surplus waits in the owed count and goes out one per cycle.
  logic [OWED_BITS-1:0] credits_owed;
  logic                 owed_any;
  logic                 release_two;
  logic                 release_none;

  assign owed_any = credits_owed != '0;
  assign release_two = head_go && in_release;
  assign release_none = !head_go && !in_release;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      ingress_credit <= 1'b0;
    end else begin
      ingress_credit <= head_go || in_release || owed_any;
      if (holdoff_end) begin
        credits_owed <= OWED_BITS'(FIFO_DEPTH);
      end else if (release_two) begin
        credits_owed <= credits_owed + 1'b1;
      end else if (release_none && owed_any) begin
        credits_owed <= credits_owed - 1'b1;
      end
    end
  end

  // Drop event
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= in_drop;
    end
  end

endmodule
