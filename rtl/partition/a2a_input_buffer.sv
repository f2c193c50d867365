// Two-entry input buffer per source, holding each beat with its column slot
//
// Every source has two entries, filled in turn from the spine and retired in
// order when the write arbiter grants the head. A head without a slot is
// offered to the column allocator each cycle, so a beat that arrives at an
// empty buffer is looked up in the next cycle and can be granted in the one
// after. A head whose slot is freed loses it and goes through the lookup again.
module a2a_input_buffer
  import a2a_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int SLOT_BITS = $clog2(NUM_BANKS) + 2,
  localparam int NUM_SLOTS = NUM_BANKS * COLUMNS_PER_BANK
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  input  logic [NUM_RANKS*BEAT_BITS-1:0]        spine_data,
  input  logic [NUM_RANKS*HEADER_BITS-1:0]      spine_header,
  input  logic [NUM_RANKS-1:0]                  spine_valid,
  output logic [NUM_RANKS-1:0]                  spine_pop,

  output logic [NUM_RANKS-1:0]                  lookup_valid,
  output logic [NUM_RANKS-1:0][ID_BITS-1:0]     lookup_id,
  input  logic [NUM_RANKS-1:0]                  resolve,
  input  logic [NUM_RANKS-1:0][SLOT_BITS-1:0]   resolve_slot,
  input  logic [NUM_RANKS-1:0][NUM_BANKS-1:0]   resolve_bank,
  input  logic [NUM_SLOTS-1:0]                  slot_released,

  output logic [NUM_RANKS-1:0][NUM_BANKS-1:0]   head_request,
  input  logic [NUM_RANKS-1:0]                  head_grant,

  output logic [NUM_RANKS-1:0][BEAT_BITS-1:0]   granted_data,
  output logic [NUM_RANKS-1:0][1:0]             granted_column,
  output logic [NUM_RANKS-1:0][2:0]             granted_beat
);

  logic [NUM_RANKS-1:0] write_pointer;
  logic [NUM_RANKS-1:0] read_pointer;
  logic [NUM_RANKS-1:0] granted_entry;
  logic [1:0]           startup_pops;

  // Released slots, padded to the slot index range
  logic [2**SLOT_BITS-1:0] released;

  assign released = (2**SLOT_BITS)'(slot_released);

  for (genvar source = 0; source < NUM_RANKS; source++) begin : gen_source
    logic [1:0]                 entry_valid;
    logic [1:0][BEAT_BITS-1:0]  entry_data;
    logic [1:0][ID_BITS-1:0]    entry_id;
    logic [1:0][2:0]            entry_beat;
    logic [HEADER_BITS-1:0]     header;
    logic                       head;
    logic                       next_head;
    logic [ID_BITS-1:0]         head_id;
    logic                       head_resolved;
    logic [SLOT_BITS-1:0]       head_slot;
    logic [NUM_BANKS-1:0]       head_bank;
    logic                       lose_slot;

    assign header = spine_header[source*HEADER_BITS +: HEADER_BITS];
    assign head = read_pointer[source];

    // Entries
    for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
      logic load;
      logic retire;

      assign load = spine_valid[source] & (write_pointer[source] == 1'(entry));
      assign retire = head_grant[source] & (head == 1'(entry));

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          entry_valid[entry] <= 1'b0;
        end else if (load) begin
          entry_valid[entry] <= 1'b1;
        end else if (retire) begin
          entry_valid[entry] <= 1'b0;
        end
      end

      always_ff @(posedge core_clk) begin
        if (load) begin
          entry_data[entry] <= spine_data[source*BEAT_BITS +: BEAT_BITS];
          entry_id[entry] <= header_id(header);
          entry_beat[entry] <= header[2:0];
        end
      end
    end

    // Pointers
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_pointer[source] <= 1'b0;
        read_pointer[source] <= 1'b0;
      end else begin
        if (spine_valid[source]) begin
          write_pointer[source] <= ~write_pointer[source];
        end

        if (head_grant[source]) begin
          read_pointer[source] <= ~read_pointer[source];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (head_grant[source]) begin
        granted_entry[source] <= head;
      end
    end

    // Slot of the head
    // Only the head is looked up. The two credits of a source and partition
    // come back too slowly for a second entry to gain from an early lookup.
    assign lose_slot = head_resolved & released[head_slot];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        head_resolved <= 1'b0;
      end else if (head_grant[source] | lose_slot) begin
        head_resolved <= 1'b0;
      end else if (resolve[source]) begin
        head_resolved <= 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (resolve[source]) begin
        head_slot <= resolve_slot[source];
        head_bank <= resolve_bank[source];
      end
    end

    // The ID of the next head is registered on its own, which keeps the
    // entry multiplexer off the lookup path.
    assign next_head = head ^ head_grant[source];

    always_ff @(posedge core_clk) begin
      if (spine_valid[source] & (write_pointer[source] == next_head)) begin
        head_id <= header_id(header);
      end else begin
        head_id <= entry_id[next_head];
      end
    end

    assign lookup_valid[source] = entry_valid[head] & ~head_resolved;
    assign lookup_id[source] = head_id;
    assign head_request[source] = head_resolved ? head_bank : '0;

    // Beat granted in the previous cycle, still held in its entry. The head
    // slot is not looked up again before the next cycle, so it still holds the
    // granted column.
    assign granted_data[source] = entry_data[granted_entry[source]];
    assign granted_column[source] = head_slot[1:0];
    assign granted_beat[source] = entry_beat[granted_entry[source]];
  end

  // Pops
  // Each entry is popped once after reset, which loads the parser with two
  // credits for this partition per source.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spine_pop <= '0;
      startup_pops <= 2'b11;
    end else begin
      spine_pop <= head_grant | {NUM_RANKS{startup_pops[0]}};
      startup_pops <= startup_pops >> 1;
    end
  end

endmodule
