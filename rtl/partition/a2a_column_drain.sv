// Column drain: reads complete columns in completion order, one beat a cycle
//
// Completed slots are queued one a cycle, lowest slot first when several
// complete together. The head column is staged a cycle before its first read,
// which reserves its bank, and is then read in source-rank order with one
// egress credit per read. The next column is staged two reads before the
// current one ends, so complete columns follow without a bubble, and the last
// read frees the slot.
module a2a_column_drain
  import a2a_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter int EGRESS_DEPTH = 5,
  localparam int SLOT_BITS = $clog2(NUM_BANKS) + 2,
  localparam int NUM_SLOTS = NUM_BANKS * COLUMNS_PER_BANK
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  input  logic [NUM_SLOTS-1:0]                  column_complete,
  input  logic [NUM_SLOTS-1:0][ID_BITS-1:0]     slot_id,
  input  logic                                  table_clear,
  output logic [NUM_SLOTS-1:0]                  slot_free,

  output logic [NUM_BANKS-1:0]                  bank_reserved,
  output logic [NUM_BANKS-1:0]                  read_request,
  output logic [BANK_ADDRESS_BITS-1:0]          read_address,

  input  logic                                  credit_return,
  output logic                                  tag_valid,
  output logic [NUM_BANKS-1:0]                  tag_bank,
  output logic [ID_BITS-1:0]                    tag_id,
  output logic [5:0]                            tag_position
);

  localparam int COUNT_BITS = $clog2(NUM_SLOTS + 1);
  localparam int CREDIT_BITS = $clog2(EGRESS_DEPTH + 1);

  logic [NUM_SLOTS-1:0]                 waiting;
  logic [NUM_SLOTS-1:0]                 push_slot;
  logic                                 push;
  logic [NUM_SLOTS-1:0][SLOT_BITS-1:0]  queue;
  logic [SLOT_BITS-1:0]                 queue_head;
  logic [SLOT_BITS-1:0]                 queue_tail;
  logic [COUNT_BITS-1:0]                queue_count;
  logic [SLOT_BITS-1:0]                 head_slot;

  logic                                 staged;
  logic [SLOT_BITS-1:0]                 staged_slot;
  logic [NUM_BANKS-1:0]                 staged_bank;

  logic                                 reading;
  logic [SLOT_BITS-1:0]                 read_slot;
  logic [ID_BITS-1:0]                   read_id;
  logic [NUM_BANKS-1:0]                 read_bank;
  logic [5:0]                           read_position;

  logic [CREDIT_BITS-1:0]               credits;

  logic                                 stage;
  logic                                 issue;
  logic                                 last_issue;
  logic                                 promote;
  logic                                 staged_next;
  logic                                 reading_next;
  logic [NUM_BANKS-1:0]                 staged_bank_next;
  logic [NUM_BANKS-1:0]                 read_bank_next;
  logic [NUM_BANKS-1:0]                 head_bank;

  // Completion queue
  // Completed slots wait a cycle in a flag each before they are queued, which
  // keeps the completion pulse off the queue's write path.
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      push_slot[slot] = waiting[slot] & ~seen;
      seen = seen | waiting[slot];
    end
  end

  assign push = |waiting;

  function automatic logic [SLOT_BITS-1:0] slot_index(input logic [NUM_SLOTS-1:0] slots);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      index = index | (slots[slot] ? SLOT_BITS'(slot) : '0);
    end
    return index;
  endfunction

  function automatic logic [SLOT_BITS-1:0] next_position(input logic [SLOT_BITS-1:0] position);
    return (position == SLOT_BITS'(NUM_SLOTS - 1)) ? '0 : position + 1'b1;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n || table_clear) begin
      waiting <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      waiting <= (waiting & ~push_slot) | column_complete;
      if (push) begin
        queue_tail <= next_position(queue_tail);
      end
      if (stage) begin
        queue_head <= next_position(queue_head);
      end
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(stage);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      queue[queue_tail] <= slot_index(push_slot);
    end
  end

  always_comb begin
    head_slot = '0;
    for (int entry = 0; entry < NUM_SLOTS; entry++) begin
      head_slot = head_slot | ((queue_head == SLOT_BITS'(entry)) ? queue[entry] : '0);
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_head_bank
    assign head_bank[bank] = head_slot[SLOT_BITS-1:2] == (SLOT_BITS-2)'(bank);
  end

  // Read sequencing
  assign issue = reading & (credits != '0);
  assign last_issue = issue & (&read_position);
  assign promote = staged & (~reading | last_issue);
  assign stage = (queue_count != '0) & ~staged & (~reading | (read_position >= 6'd62));

  assign staged_next = stage | (staged & ~promote);
  assign reading_next = promote | (reading & ~last_issue);
  assign staged_bank_next = stage ? head_bank : staged_bank;
  assign read_bank_next = promote ? staged_bank : read_bank;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      reading <= 1'b0;
      read_position <= '0;
      bank_reserved <= '0;
    end else begin
      staged <= staged_next;
      reading <= reading_next;
      if (issue) begin
        read_position <= read_position + 6'd1;
      end
      bank_reserved <= (staged_next ? staged_bank_next : '0) | (reading_next ? read_bank_next : '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage) begin
      staged_slot <= head_slot;
      staged_bank <= head_bank;
    end

    if (promote) begin
      read_slot <= staged_slot;
      read_bank <= staged_bank;
    end
  end

  assign read_request = issue ? read_bank : '0;
  assign read_address = {read_slot[1:0], read_position};

  // The slot is freed in the cycle after its last read, from a register, to
  // keep the credit check off the allocator's paths.
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : gen_free
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slot_free[slot] <= 1'b0;
      end else begin
        slot_free[slot] <= last_issue & (read_slot == SLOT_BITS'(slot));
      end
    end
  end

  // Egress credits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(EGRESS_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
    end
  end

  // Read tag
  // The ID is taken from the table at each read. The slot keeps it until
  // the cycle after its last read, when the slot is freed.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= issue;
    end
  end

  always_comb begin
    read_id = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      read_id = read_id | ((read_slot == SLOT_BITS'(slot)) ? slot_id[slot] : '0);
    end
  end

  always_ff @(posedge core_clk) begin
    tag_bank <= read_bank;
    tag_id <= read_id;
    tag_position <= read_position;
  end

endmodule
