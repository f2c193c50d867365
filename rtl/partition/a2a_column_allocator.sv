// Column table: maps collective IDs to column slots and tracks their writes
//
// Slot k is column k mod 4 of bank k / 4. Each cycle every source without a
// slot offers its head beat with the slots that the input buffer found
// holding its ID, and takes the open, incomplete one. Misses open at most one
// slot every other cycle, for the lowest missing source, in the next bank
// after the last allocation that has a free column and is not reserved by the
// drain, and every other miss on that ID joins it. A slot completes as the
// macro captures its 64th write.
module a2a_column_allocator
  import a2a_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int SLOT_BITS = $clog2(NUM_BANKS) + 2,
  localparam int NUM_SLOTS = NUM_BANKS * COLUMNS_PER_BANK
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  input  logic [NUM_RANKS-1:0]                  lookup_valid,
  input  logic [NUM_RANKS-1:0][ID_BITS-1:0]     lookup_id,
  input  logic [NUM_RANKS-1:0][NUM_SLOTS-1:0]   lookup_match,
  output logic [NUM_RANKS-1:0]                  resolve,
  output logic [NUM_RANKS-1:0][SLOT_BITS-1:0]   resolve_slot,
  output logic [NUM_RANKS-1:0][NUM_BANKS-1:0]   resolve_bank,
  output logic [NUM_SLOTS-1:0]                  slot_released,

  input  logic [NUM_BANKS-1:0]                  write_valid,
  input  logic [NUM_BANKS-1:0][1:0]             write_column,

  input  logic [NUM_BANKS-1:0]                  bank_reserved,
  input  logic [NUM_SLOTS-1:0]                  slot_free,
  output logic [NUM_SLOTS-1:0]                  column_complete,
  output logic [NUM_SLOTS-1:0][ID_BITS-1:0]     slot_id,
  output logic [NUM_SLOTS-1:0]                  slot_open,
  output logic                                  allocated,
  output logic [ID_BITS-1:0]                    allocated_id,
  output logic [NUM_SLOTS-1:0]                  allocated_slot,

  input  logic                                  allocation_hold,
  input  logic                                  table_clear,
  output logic                                  table_empty
);

  logic [NUM_SLOTS-1:0]                 slot_complete;
  logic [NUM_SLOTS-1:0][5:0]            write_count;
  logic [NUM_SLOTS-1:0]                 slot_active;
  logic [NUM_SLOTS-1:0]                 write_increment;

  logic [NUM_RANKS-1:0][NUM_SLOTS-1:0]  match;
  logic [NUM_RANKS-1:0]                 hit;
  logic [NUM_RANKS-1:0]                 miss;
  logic [NUM_RANKS-1:0]                 first_miss;
  logic [NUM_RANKS-1:0]                 joins;
  logic [ID_BITS-1:0]                   new_id;

  logic [NUM_BANKS-1:0]                 bank_priority;
  logic [NUM_BANKS-1:0]                 bank_eligible;
  logic [NUM_BANKS-1:0]                 chosen_bank;
  logic [NUM_BANKS-1:0][3:0]            free_column;
  logic [NUM_SLOTS-1:0]                 new_slot;
  logic [SLOT_BITS-1:0]                 new_slot_index;
  logic                                 can_allocate;
  logic                                 allocate;

  function automatic logic [NUM_RANKS-1:0] lowest_source(input logic [NUM_RANKS-1:0] request);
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

  function automatic logic [NUM_BANKS-1:0] lowest_bank(input logic [NUM_BANKS-1:0] request);
    logic [NUM_BANKS-1:0] pick;
    logic seen;
    pick = '0;
    seen = 1'b0;
    for (int index = 0; index < NUM_BANKS; index++) begin
      pick[index] = request[index] & ~seen;
      seen = seen | request[index];
    end
    return pick;
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_index(input logic [NUM_SLOTS-1:0] slots);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      index = index | (slots[slot] ? SLOT_BITS'(slot) : '0);
    end
    return index;
  endfunction

  function automatic logic [NUM_BANKS-1:0] slot_bank(input logic [NUM_SLOTS-1:0] slots);
    logic [NUM_BANKS-1:0] bank;
    for (int index = 0; index < NUM_BANKS; index++) begin
      bank[index] = |slots[index*COLUMNS_PER_BANK +: COLUMNS_PER_BANK];
    end
    return bank;
  endfunction

  // Lookup
  assign slot_active = slot_open & ~slot_complete;

  for (genvar source = 0; source < NUM_RANKS; source++) begin : gen_lookup
    assign match[source] = lookup_match[source] & slot_active;
    assign hit[source] = lookup_valid[source] & (|match[source]);
    assign miss[source] = lookup_valid[source] & ~(|match[source]);
  end

  // Same-cycle misses
  // The lowest missing source opens the slot, and each miss with its ID joins
  // it. Misses on other IDs try again next cycle.
  assign first_miss = lowest_source(miss);

  always_comb begin
    new_id = '0;
    for (int source = 0; source < NUM_RANKS; source++) begin
      new_id = new_id | (first_miss[source] ? lookup_id[source] : '0);
    end
  end

  for (genvar source = 0; source < NUM_RANKS; source++) begin : gen_join
    logic [NUM_RANKS-1:0] same_id;

    for (genvar other = 0; other < NUM_RANKS; other++) begin : gen_compare
      assign same_id[other] = lookup_id[source] == lookup_id[other];
    end

    assign joins[source] = miss[source] & (|(first_miss & same_id));
  end

  // Bank and column for a new slot
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic [3:0] column_free;

    assign column_free = ~slot_open[bank*COLUMNS_PER_BANK +: COLUMNS_PER_BANK];
    assign free_column[bank][0] = column_free[0];
    assign free_column[bank][1] = column_free[1] & ~column_free[0];
    assign free_column[bank][2] = column_free[2] & ~(|column_free[1:0]);
    assign free_column[bank][3] = column_free[3] & ~(|column_free[2:0]);
    assign bank_eligible[bank] = (|column_free) & ~bank_reserved[bank];
    assign new_slot[bank*COLUMNS_PER_BANK +: COLUMNS_PER_BANK] = chosen_bank[bank] ? free_column[bank] : 4'b0000;
  end

  assign chosen_bank = (|(bank_eligible & bank_priority)) ? lowest_bank(bank_eligible & bank_priority)
                                                          : lowest_bank(bank_eligible);
  assign new_slot_index = slot_index(new_slot);
  // The input buffer adds a new slot to its entries a cycle late, so a head
  // with that ID still misses in the next cycle. No slot is allocated in that
  // cycle, which keeps such a miss from opening a second slot for the ID.
  assign can_allocate = (|bank_eligible) & ~allocation_hold & ~allocated;
  assign allocate = (|miss) & can_allocate;

  // Results to the input buffer
  for (genvar source = 0; source < NUM_RANKS; source++) begin : gen_resolve
    assign resolve[source] = hit[source] | (joins[source] & can_allocate);
    assign resolve_slot[source] = hit[source] ? slot_index(match[source]) : new_slot_index;
    assign resolve_bank[source] = hit[source] ? slot_bank(match[source]) : chosen_bank;
  end

  // Last allocation, for the entries of the input buffer
  always_ff @(posedge core_clk) begin
    if (!rst_n || table_clear) begin
      allocated <= 1'b0;
    end else begin
      allocated <= allocate;
    end
  end

  always_ff @(posedge core_clk) begin
    allocated_id <= new_id;
    allocated_slot <= new_slot;
  end

  // Round-robin bank order
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_priority <= '1;
    end else if (allocate) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_priority[bank] <= |(chosen_bank & NUM_BANKS'((1 << bank) - 1));
      end
    end
  end

  // Write counts
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : gen_slot
    localparam int BANK = slot / COLUMNS_PER_BANK;
    localparam int COLUMN = slot % COLUMNS_PER_BANK;

    assign write_increment[slot] = write_valid[BANK] & (write_column[BANK] == 2'(COLUMN));

    // The count wraps to zero on the 64th write, so a slot is reused with a
    // clean count without a clear on allocation.
    always_ff @(posedge core_clk) begin
      if (!rst_n || table_clear) begin
        slot_open[slot] <= 1'b0;
        slot_complete[slot] <= 1'b0;
        write_count[slot] <= '0;
        column_complete[slot] <= 1'b0;
      end else begin
        if (allocate & new_slot[slot]) begin
          slot_open[slot] <= 1'b1;
        end else if (slot_free[slot]) begin
          slot_open[slot] <= 1'b0;
        end

        if (slot_free[slot]) begin
          slot_complete[slot] <= 1'b0;
        end else if (column_complete[slot]) begin
          slot_complete[slot] <= 1'b1;
        end

        if (write_increment[slot]) begin
          write_count[slot] <= write_count[slot] + 6'd1;
        end

        column_complete[slot] <= write_increment[slot] & (&write_count[slot]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (allocate & new_slot[slot]) begin
        slot_id[slot] <= new_id;
      end
    end
  end

  assign slot_released = slot_free | {NUM_SLOTS{table_clear}};
  assign table_empty = ~(|slot_open);

endmodule
