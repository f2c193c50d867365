// Spine pin registers and the two-entry input buffer of every source
//
// The spine is registered at the pins, and each beat is written from there
// into its source's next entry, together with its check bytes and the column
// slots whose ID it matches. A slot allocated later is added to every waiting
// entry a cycle after the allocation, so the head's lookup never compares
// IDs. Entries retire in order when the write arbiter grants the head, and a
// head whose slot is freed loses it and goes through the lookup again.
module a2a_input_buffer
  import a2a_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int SLOT_BITS = $clog2(NUM_BANKS) + 2,
  localparam int NUM_SLOTS = NUM_BANKS * COLUMNS_PER_BANK
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [NUM_RANKS*BEAT_BITS-1:0]        spine_data,
  input  logic [NUM_RANKS*HEADER_BITS-1:0]      spine_header,
  input  logic [NUM_RANKS-1:0]                  spine_valid,
  output logic [NUM_RANKS-1:0]                  spine_pop,

  input  logic [NUM_SLOTS-1:0][ID_BITS-1:0]     slot_id,
  input  logic [NUM_SLOTS-1:0]                  slot_open,
  input  logic                                  allocated,
  input  logic [ID_BITS-1:0]                    allocated_id,
  input  logic [NUM_SLOTS-1:0]                  allocated_slot,

  output logic [NUM_RANKS-1:0]                  lookup_valid,
  output logic [NUM_RANKS-1:0][ID_BITS-1:0]     lookup_id,
  output logic [NUM_RANKS-1:0][NUM_SLOTS-1:0]   lookup_match,
  input  logic [NUM_RANKS-1:0]                  resolve,
  input  logic [NUM_RANKS-1:0][SLOT_BITS-1:0]   resolve_slot,
  input  logic [NUM_RANKS-1:0][NUM_BANKS-1:0]   resolve_bank,
  input  logic [NUM_SLOTS-1:0]                  slot_released,

  output logic [NUM_RANKS-1:0][NUM_BANKS-1:0]   head_request,
  input  logic [NUM_RANKS-1:0]                  head_grant,

  output logic [NUM_RANKS-1:0][BANK_WIDTH-1:0]  granted_word,
  output logic [NUM_RANKS-1:0][1:0]             granted_column,
  output logic [NUM_RANKS-1:0][2:0]             granted_beat
);

  localparam int CHECK_WIDTH = WORDS_PER_BEAT * CHECK_BITS;

  logic [NUM_RANKS-1:0]                 pin_valid;
  logic [NUM_RANKS-1:0][BEAT_BITS-1:0]  pin_data;
  logic [NUM_RANKS-1:0][ID_BITS-1:0]    pin_id;
  logic [NUM_RANKS-1:0][2:0]            pin_beat;

  logic [NUM_RANKS-1:0]                 write_pointer;
  logic [NUM_RANKS-1:0]                 read_pointer;
  logic [NUM_RANKS-1:0][2:0]            granted_entry;
  logic [1:0]                           startup_pops;

  // Released slots, padded to the slot index range
  logic [2**SLOT_BITS-1:0] released;

  assign released = (2**SLOT_BITS)'(slot_released);

  // Pin registers
  // Only the ID and the chunk beat of each header are used here.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= spine_valid;
    end
  end

  for (genvar source = 0; source < NUM_RANKS; source++) begin : gen_pin
    logic [HEADER_BITS-1:0] header;

    assign header = spine_header[source*HEADER_BITS +: HEADER_BITS];

    always_ff @(posedge core_clk) begin
      pin_data[source] <= spine_data[source*BEAT_BITS +: BEAT_BITS];
      pin_id[source] <= header_id(header);
      pin_beat[source] <= header[2:0];
    end
  end

  for (genvar source = 0; source < NUM_RANKS; source++) begin : gen_source
    logic [BEAT_BITS-1:0]               data;
    logic [ID_BITS-1:0]                 id;
    logic [CHECK_WIDTH-1:0]             check;
    logic [NUM_SLOTS-1:0]               match;

    logic [1:0]                         entry_valid;
    logic [1:0][BEAT_BITS-1:0]          entry_data;
    logic [1:0][CHECK_WIDTH-1:0]        entry_check;
    logic [1:0][ID_BITS-1:0]            entry_id;
    logic [1:0][2:0]                    entry_beat;
    logic [1:0][NUM_SLOTS-1:0]          entry_match;

    logic                               head;
    logic                               head_resolved;
    logic [SLOT_BITS-1:0]               head_slot;
    logic [NUM_BANKS-1:0]               head_bank;
    logic                               lose_slot;

    assign data = pin_data[source];
    assign id = pin_id[source];
    assign head = read_pointer[source];

    // Check bytes
    for (genvar word = 0; word < WORDS_PER_BEAT; word++) begin : gen_word
      assign check[word*CHECK_BITS +: CHECK_BITS] = a2a_ecc_pkg::encode(data[word*WORD_BITS +: WORD_BITS]);
    end

    // Slots that hold the beat's ID
    // A slot released in this cycle may be allocated again in the next one,
    // so it is left out here and cleared from the waiting entries.
    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : gen_match
      assign match[slot] = slot_open[slot] & ~slot_released[slot] & (slot_id[slot] == id);
    end

    // Entries
    for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
      logic load;
      logic retire;
      logic joins_allocation;
      logic entry_clk;
      logic [BEAT_BITS-1:0]   stored_data;
      logic [CHECK_WIDTH-1:0] stored_check;
      logic [ID_BITS-1:0]     stored_id;
      logic [2:0]             stored_beat;

      assign load = pin_valid[source] & (write_pointer[source] == 1'(entry));
      assign retire = head_grant[source] & (head == 1'(entry));
      assign joins_allocation = allocated & (entry_id[entry] == allocated_id);

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          entry_valid[entry] <= 1'b0;
        end else if (load) begin
          entry_valid[entry] <= 1'b1;
        end else if (retire) begin
          entry_valid[entry] <= 1'b0;
        end
      end

      a2a_clock_gate u_entry_clock_gate (
        .clk         (core_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_data <= data;
        stored_check <= check;
        stored_id <= id;
        stored_beat <= pin_beat[source];
      end

      assign entry_data[entry] = stored_data;
      assign entry_check[entry] = stored_check;
      assign entry_id[entry] = stored_id;
      assign entry_beat[entry] = stored_beat;

      always_ff @(posedge core_clk) begin
        if (load) begin
          entry_match[entry] <= match;
        end else begin
          entry_match[entry] <= (entry_match[entry] | (joins_allocation ? allocated_slot : '0)) & ~slot_released;
        end
      end
    end

    // Pointers
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_pointer[source] <= 1'b0;
        read_pointer[source] <= 1'b0;
      end else begin
        if (pin_valid[source]) begin
          write_pointer[source] <= ~write_pointer[source];
        end

        if (head_grant[source]) begin
          read_pointer[source] <= ~read_pointer[source];
        end
      end
    end

    // One copy of the granted entry for each macro slice of the word, to
    // split the select fan-out of the crossbar.
    always_ff @(posedge core_clk) begin
      if (head_grant[source]) begin
        granted_entry[source] <= {3{head}};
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

    assign lookup_valid[source] = entry_valid[head] & ~head_resolved;
    assign lookup_id[source] = entry_id[head];
    assign lookup_match[source] = entry_match[head];
    assign head_request[source] = head_resolved ? head_bank : '0;

    // Beat granted in the previous cycle, still held in its entry. The head
    // slot is not looked up again before the next cycle, so it still holds the
    // granted column.
    assign granted_word[source] = {entry_check[granted_entry[source][2]],
                                   entry_data[granted_entry[source][1]][255:128],
                                   entry_data[granted_entry[source][0]][127:0]};
    assign granted_column[source] = head_slot[1:0];
    assign granted_beat[source] = entry_beat[granted_entry[source][2]];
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
