-- Partition write and drain pipeline, cycle by cycle

const
  SOURCES: 3;
  BANKS: 2;
  COLUMNS: 2;
  BEATS: 1;
  IDS: 5;
  BUFFER_DEPTH: 1;
  EGRESS_STALLS: false;

  -- Variants that break a rule of the design
  DRAIN_RESERVE: true;
  COMPLETE_AT_CAPTURE: true;
  SINGLE_ALLOCATION: true;
  BANK_NEEDS_FREE_COLUMN: true;

  SLOTS: BANKS * COLUMNS;
  CELLS: SOURCES * BEATS;

  -- Arrivals per cycle, one base BEATS + 1 digit per source (written for three sources)
  INPUTS: (BEATS + 1) * (BEATS + 1) * (BEATS + 1);

type
  source_t: 0..SOURCES - 1;
  bank_t: 0..BANKS - 1;
  column_t: 0..COLUMNS - 1;
  slot_t: 0..SLOTS - 1;
  id_t: 0..IDS - 1;
  chunk_t: 0..BEATS - 1;
  cell_t: 0..CELLS - 1;
  buffer_index_t: 0..BUFFER_DEPTH - 1;
  buffer_count_t: 0..BUFFER_DEPTH;
  order_count_t: 0..SLOTS;
  choice_t: 0..BEATS;
  input_t: 0..INPUTS - 1;

  entry_t: record
    id: id_t;
    chunk: chunk_t;
    slot: slot_t;
  end;

  buffer_t: record
    entries: array [buffer_index_t] of entry_t;
    count: buffer_count_t;
  end;

  slot_state_t: enum { FREE, OPEN, COMPLETE };

  column_slot_t: record
    state: slot_state_t;
    id: id_t;
    written: array [cell_t] of boolean;
  end;

  write_t: record
    slot: slot_t;
    cell: cell_t;
    id: id_t;
    last: boolean;
  end;

  read_t: record
    slot: slot_t;
    cell: cell_t;
    id: id_t;
  end;

  drain_state_t: enum { IDLE, RESERVE, READ };

  drain_t: record
    state: drain_state_t;
    cell: cell_t;
    next_reserved: boolean;
  end;

  partition_t: record
    buffers: array [source_t] of buffer_t;
    slots: array [slot_t] of column_slot_t;
    allocation_bank: bank_t;
    grant_source: array [bank_t] of source_t;
    grant: array [bank_t] of write_t;
    write: array [bank_t] of write_t;
    memory: array [slot_t] of array [cell_t] of id_t;
    order: array [slot_t] of slot_t;
    order_count: order_count_t;
    drain: drain_t;
    read: read_t;
    last_drained: id_t;
  end;

  generator_t: record
    id: id_t;
    sent: array [chunk_t] of boolean;
  end;

var
  now: partition_t;
  sources: array [source_t] of generator_t;

-- Helpers

function next_id(id: id_t): id_t;
begin
  return (id + 1) % IDS;
end;

function bank_of(x: slot_t): bank_t;
begin
  return x / COLUMNS;
end;

function full(slot: column_slot_t): boolean;
begin
  return forall c: cell_t do slot.written[c] end;
end;

-- Open for writes of this ID: allocated, not complete, mask not full
function accepting(slot: column_slot_t; id: id_t): boolean;
begin
  return slot.state = OPEN & slot.id = id & !full(slot);
end;

-- Drain reservation, seen by the arbiter and the allocator
function reserved(p: partition_t; b: bank_t): boolean;
begin
  if p.order_count = 0 then
    return false;
  end;
  if DRAIN_RESERVE then
    return (p.drain.state != IDLE & bank_of(p.order[0]) = b)
           | (p.drain.next_reserved & p.order_count > 1 & bank_of(p.order[1]) = b);
  end;
  return p.drain.state = READ & bank_of(p.order[0]) = b;
end;

function choice(set: input_t; s: source_t): choice_t;
var
  rest: input_t;
begin
  rest := set;
  for i: source_t do
    if i < s then
      rest := rest / (BEATS + 1);
    end;
  end;
  return rest % (BEATS + 1);
end;

function unresolved(buffer: buffer_t): 0..BUFFER_DEPTH;
begin
  for i: buffer_index_t do
    if i < buffer.count & isundefined(buffer.entries[i].slot) then
      return i;
    end;
  end;
  return BUFFER_DEPTH;
end;

procedure pop_head(var buffer: buffer_t);
begin
  for i: buffer_index_t do
    if i + 1 < buffer.count then
      buffer.entries[i] := buffer.entries[i + 1];
    end;
  end;
  buffer.count := buffer.count - 1;
  undefine buffer.entries[buffer.count];
end;

procedure append_order(var p: partition_t; x: slot_t);
begin
  p.order[p.order_count] := x;
  p.order_count := p.order_count + 1;
end;

function minus(id: id_t; base: id_t): id_t;
begin
  return (id + IDS - base) % IDS;
end;

-- Every rule is unchanged when all IDs move by the same amount, so the
-- state is stored with the IDs taken relative to source 0. Stale data of a
-- free column is never read and is dropped for the same reason.
procedure canonical();
var
  base: id_t;
begin
  base := sources[0].id;
  for s: source_t do
    sources[s].id := minus(sources[s].id, base);
    for i: buffer_index_t do
      if i < now.buffers[s].count then
        now.buffers[s].entries[i].id := minus(now.buffers[s].entries[i].id, base);
      end;
    end;
  end;
  for x: slot_t do
    if !isundefined(now.slots[x].id) then
      now.slots[x].id := minus(now.slots[x].id, base);
    end;
    for c: cell_t do
      if now.slots[x].state = FREE & (isundefined(now.read.slot) | now.read.slot != x) then
        undefine now.memory[x][c];
      end;
      if !isundefined(now.memory[x][c]) then
        now.memory[x][c] := minus(now.memory[x][c], base);
      end;
    end;
  end;
  for b: bank_t do
    if !isundefined(now.grant[b].id) then
      now.grant[b].id := minus(now.grant[b].id, base);
    end;
    if !isundefined(now.write[b].id) then
      now.write[b].id := minus(now.write[b].id, base);
    end;
  end;
  if !isundefined(now.read.id) then
    now.read.id := minus(now.read.id, base);
  end;
  if !isundefined(now.last_drained) then
    now.last_drained := minus(now.last_drained, base);
  end;
end;

-- Reset state

startstate "reset"
begin
  for s: source_t do
    undefine now.buffers[s].entries;
    now.buffers[s].count := 0;
    sources[s].id := 0;
    for k: chunk_t do
      sources[s].sent[k] := false;
    end;
  end;
  for x: slot_t do
    now.slots[x].state := FREE;
    undefine now.slots[x].id;
    undefine now.slots[x].written;
  end;
  now.allocation_bank := 0;
  for b: bank_t do
    now.grant_source[b] := SOURCES - 1;
  end;
  undefine now.grant;
  undefine now.write;
  undefine now.memory;
  undefine now.order;
  now.order_count := 0;
  now.drain.state := IDLE;
  undefine now.drain.cell;
  now.drain.next_reserved := false;
  undefine now.read;
  undefine now.last_drained;
end;

-- One core_clk cycle. The ruleset picks the beats that reach the input
-- buffers (none or a chunk per source) and, with EGRESS_STALLS, whether
-- egress holds the drain for the cycle.

ruleset set: 0..INPUTS - 1; stall: boolean do
  rule "cycle"
    (EGRESS_STALLS | !stall)
    & forall s: source_t do
      choice(set, s) = 0
      | (now.buffers[s].count < BUFFER_DEPTH & !sources[s].sent[choice(set, s) - 1])
    end
  ==>
  var
    next: partition_t;
    popped: array [source_t] of boolean;
    completed: array [bank_t] of boolean;
    miss: array [source_t] of boolean;
    winner: 0..SOURCES;
    index: 0..BUFFER_DEPTH;
    candidate: source_t;
    granted: boolean;
    x: slot_t;
    cell: cell_t;
    id: id_t;
    target: 0..SLOTS;
    bank: bank_t;
    k: chunk_t;
  begin
    next := now;
  
    -- Macro ports
    for b: bank_t do
      completed[b] := false;
      if !isundefined(now.write[b].slot) then
        assert isundefined(now.read.slot) | bank_of(now.read.slot) != b
          "read and write reach one macro in the same cycle";
        x := now.write[b].slot;
        assert now.slots[x].state != FREE & now.slots[x].id = now.write[b].id
          "write reaches a column that no longer holds its collective";
        assert isundefined(now.memory[x][now.write[b].cell]) "beat captured twice";
        next.memory[x][now.write[b].cell] := now.write[b].id;
        if COMPLETE_AT_CAPTURE & now.write[b].last then
          next.slots[x].state := COMPLETE;
          completed[b] := true;
        end;
      end;
    end;
    if !isundefined(now.read.slot) then
      assert !isundefined(now.memory[now.read.slot][now.read.cell])
        "read of a beat before its write was captured";
      assert now.memory[now.read.slot][now.read.cell] = now.read.id
        "read returns a beat of another collective";
    end;
    undefine next.read;

    -- Write register
    next.write := now.grant;
    undefine next.grant;

    -- Per-bank grant. The recheck also refuses a cell already marked written,
    -- so a beat whose ID aliases an older open column waits instead of merging.
    for s: source_t do
      popped[s] := false;
    end;
    for b: bank_t do
      granted := false;
      if !reserved(now, b) then
        for offset: 1..SOURCES do
          candidate := (now.grant_source[b] + offset) % SOURCES;
          if !granted & now.buffers[candidate].count > 0
             & !isundefined(now.buffers[candidate].entries[0].slot) then
            alias entry: now.buffers[candidate].entries[0] do
              x := entry.slot;
              cell := candidate * BEATS + entry.chunk;
              if bank_of(x) = b then
                if accepting(now.slots[x], entry.id) & !now.slots[x].written[cell] then
                  granted := true;
                  next.slots[x].written[cell] := true;
                  next.grant[b].slot := x;
                  next.grant[b].cell := cell;
                  next.grant[b].id := entry.id;
                  next.grant[b].last := full(next.slots[x]);
                  if !COMPLETE_AT_CAPTURE & full(next.slots[x]) then
                    next.slots[x].state := COMPLETE;
                    completed[b] := true;
                  end;
                  next.grant_source[b] := candidate;
                  popped[candidate] := true;
                  pop_head(next.buffers[candidate]);
                else
                  -- Failed recheck: the entry goes back to the lookup stage
                  undefine next.buffers[candidate].entries[0].slot;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- Column lookup, at most one allocation
    winner := SOURCES;
    for s: source_t do
      miss[s] := false;
      index := unresolved(now.buffers[s]);
      if index < BUFFER_DEPTH then
        id := now.buffers[s].entries[index].id;
        if popped[s] then
          index := index - 1;
        end;
        for y: slot_t do
          if accepting(now.slots[y], id) then
            next.buffers[s].entries[index].slot := y;
          end;
        end;
        if isundefined(next.buffers[s].entries[index].slot) then
          miss[s] := true;
          if winner = SOURCES then
            winner := s;
          end;
        end;
      end;
    end;

    -- Bank choice: next bank in round-robin order with a free column, not held by the drain
    while winner < SOURCES do
      id := next.buffers[winner].entries[unresolved(next.buffers[winner])].id;
      target := SLOTS;
      granted := false;
      for offset: bank_t do
        bank := (now.allocation_bank + offset) % BANKS;
        if !granted & !reserved(now, bank) then
          for c: column_t do
            if target = SLOTS & now.slots[bank * COLUMNS + c].state = FREE
               & next.slots[bank * COLUMNS + c].state = FREE then
              target := bank * COLUMNS + c;
            end;
          end;
          -- Variant: the bank is chosen before looking for a free column
          granted := target < SLOTS | !BANK_NEEDS_FREE_COLUMN;
        end;
      end;
      if target < SLOTS then
        next.allocation_bank := (bank_of(target) + 1) % BANKS;
        next.slots[target].state := OPEN;
        next.slots[target].id := id;
        for c: cell_t do
          next.slots[target].written[c] := false;
        end;
        undefine next.memory[target];
        for s: source_t do
          if miss[s] then
            index := unresolved(next.buffers[s]);
            if s = winner | (next.buffers[s].entries[index].id = id & SINGLE_ALLOCATION) then
              next.buffers[s].entries[index].slot := target;
              miss[s] := false;
            end;
          end;
        end;
      end;

      -- Variant: every miss allocates in the same cycle
      winner := SOURCES;
      if !SINGLE_ALLOCATION & target < SLOTS then
        for s: source_t do
          if miss[s] & winner = SOURCES then
            winner := s;
          end;
        end;
      end;
    end;

    -- Drain: reserve, then one read a cycle in source order
    switch now.drain.state
    case IDLE:
      if now.order_count > 0 then
        if DRAIN_RESERVE then
          next.drain.state := RESERVE;
        else
          next.drain.state := READ;
          next.drain.cell := 0;
        end;
      end;
    case RESERVE:
      next.drain.state := READ;
      next.drain.cell := 0;
    case READ:
      if !stall then
        x := now.order[0];
        cell := now.drain.cell;
        assert now.slots[x].state = COMPLETE "drain reads a column that is not complete";
        if cell = 0 & !isundefined(now.last_drained) then
          assert now.slots[x].id = next_id(now.last_drained) "columns drained out of order";
        end;
        next.read.slot := x;
        next.read.cell := cell;
        next.read.id := now.slots[x].id;
        if cell = CELLS - 2 & DRAIN_RESERVE & now.order_count > 1 then
          next.drain.next_reserved := true;
        end;
        if cell < CELLS - 1 then
          next.drain.cell := cell + 1;
        else
          next.last_drained := now.slots[x].id;
          next.slots[x].state := FREE;
          undefine next.slots[x].id;
          undefine next.slots[x].written;
          for i: slot_t do
            if i + 1 < now.order_count then
              next.order[i] := now.order[i + 1];
            end;
          end;
          next.order_count := now.order_count - 1;
          undefine next.order[next.order_count];
          next.drain.next_reserved := false;
          if now.order_count > 1 & (now.drain.next_reserved | !DRAIN_RESERVE) then
            next.drain.cell := 0;
          elsif now.order_count > 1 then
            next.drain.state := RESERVE;
            undefine next.drain.cell;
          else
            next.drain.state := IDLE;
            undefine next.drain.cell;
          end;
        end;
      end;
    end;

    -- Columns completed this cycle join the drain order
    for b: bank_t do
      if completed[b] then
        if COMPLETE_AT_CAPTURE then
          append_order(next, now.write[b].slot);
        else
          append_order(next, next.grant[b].slot);
        end;
      end;
    end;

    -- Beats reaching the input buffers
    for s: source_t do
      if choice(set, s) > 0 then
        k := choice(set, s) - 1;
        alias buffer: next.buffers[s] do
          buffer.entries[buffer.count].id := sources[s].id;
          buffer.entries[buffer.count].chunk := k;
          undefine buffer.entries[buffer.count].slot;
          buffer.count := buffer.count + 1;
        end;
        sources[s].sent[k] := true;
        if forall j: chunk_t do sources[s].sent[j] end then
          sources[s].id := next_id(sources[s].id);
          for j: chunk_t do
            sources[s].sent[j] := false;
          end;
        end;
      end;
    end;

    now := next;
    canonical();
  end;
end;

-- Properties. Deadlock is the verifier's own check: a state from which no
-- transition leads anywhere else.

invariant "one open slot per collective ID"
  forall x: slot_t do
    forall y: slot_t do
      x = y
      | isundefined(now.slots[x].id) | isundefined(now.slots[y].id)
      | !accepting(now.slots[x], now.slots[x].id)
      | !accepting(now.slots[y], now.slots[y].id)
      | now.slots[x].id != now.slots[y].id
    end
  end;
