-- Collective protocol of the transpose engine at message level

const
  SOURCES: 2;
  DESTINATIONS: 2;
  SLOTS: 2;
  IDS: 3;
  BEATS_PER_PAIR: 1;
  FIFO_DEPTH: 1;
  BUFFER_DEPTH: 2;
  RESETS: 1;

  -- Faulty partner: repeated, late or early beats per run, from one link only
  BAD_BEATS: 0;
  FAULTY_SOURCE: 0;

  -- Variants that break a rule of the design
  PARTITION_RELEASE_FIRST: false;
  CREDITS_BEFORE_PARTNER: false;
  ALLOCATE_PER_MISS: false;

  POSITIONS: DESTINATIONS * BEATS_PER_PAIR;
  CELLS: SOURCES * BEATS_PER_PAIR;

type
  source_t: 0..SOURCES - 1;
  destination_t: 0..DESTINATIONS - 1;
  slot_t: 0..SLOTS - 1;
  id_t: 0..IDS - 1;
  chunk_t: 0..BEATS_PER_PAIR - 1;
  position_t: 0..POSITIONS - 1;
  cell_t: 0..CELLS - 1;
  fifo_index_t: 0..FIFO_DEPTH - 1;
  fifo_count_t: 0..FIFO_DEPTH;
  buffer_index_t: 0..BUFFER_DEPTH - 1;
  buffer_count_t: 0..BUFFER_DEPTH;
  order_count_t: 0..SLOTS;
  reset_count_t: 0..RESETS;
  bad_count_t: 0..BAD_BEATS;

  beat_t: record
    id: id_t;
    position: position_t;
  end;

  partner_t: record
    in_reset: boolean;
    credits: fifo_count_t;
    id: id_t;
    sent: array [position_t] of boolean;
    finished: boolean;
  end;

  parser_t: record
    in_reset: boolean;
    credits_owed: fifo_count_t;
    fifo: array [fifo_index_t] of beat_t;
    count: fifo_count_t;
    current: id_t;
    seen: array [position_t] of boolean;
    pair_credits: array [destination_t] of buffer_count_t;
  end;

  entry_t: record
    id: id_t;
    chunk: chunk_t;
  end;

  buffer_t: record
    entries: array [buffer_index_t] of entry_t;
    count: buffer_count_t;
  end;

  slot_state_t: enum { FREE, OPEN, COMPLETE };

  column_t: record
    state: slot_state_t;
    id: id_t;
    data: array [cell_t] of id_t;
  end;

  partition_t: record
    in_reset: boolean;
    pops_owed: array [source_t] of buffer_count_t;
    buffers: array [source_t] of buffer_t;
    slots: array [slot_t] of column_t;
    order: array [slot_t] of slot_t;
    order_count: order_count_t;
    last_drained: id_t;
  end;

var
  partners: array [source_t] of partner_t;
  parsers: array [source_t] of parser_t;
  partitions: array [destination_t] of partition_t;
  resets_left: reset_count_t;
  bad_beats_left: bad_count_t;

-- Helpers

function next_id(id: id_t): id_t;
begin
  return (id + 1) % IDS;
end;

function previous_id(id: id_t): id_t;
begin
  return (id + IDS - 1) % IDS;
end;

function destination_of(position: position_t): destination_t;
begin
  return position / BEATS_PER_PAIR;
end;

function all_sent(partner: partner_t): boolean;
begin
  return forall p: position_t do partner.sent[p] end;
end;

function any_sent(partner: partner_t): boolean;
begin
  return exists p: position_t do partner.sent[p] end;
end;

function acceptable(parser: parser_t; beat: beat_t): boolean;
begin
  if isundefined(parser.current) then
    return true;
  end;
  return beat.id = parser.current & !parser.seen[beat.position];
end;

function column_full(column: column_t): boolean;
begin
  return forall c: cell_t do !isundefined(column.data[c]) end;
end;

procedure pop_fifo(var parser: parser_t);
begin
  for i: fifo_index_t do
    if i + 1 < parser.count then
      parser.fifo[i] := parser.fifo[i + 1];
    end;
  end;
  parser.count := parser.count - 1;
  undefine parser.fifo[parser.count];
end;

-- Credit pulse for a freed FIFO entry. Its wire delay plays no part, so it
-- lands at once. Only the credits sent after reset are separate steps.
procedure credit_to_partner(s: source_t);
begin
  assert !partners[s].in_reset "credit reached a partner in reset";
  assert partners[s].credits < FIFO_DEPTH "link credit overflow";
  partners[s].credits := partners[s].credits + 1;
end;

procedure pop_to_parser(d: destination_t; s: source_t);
begin
  assert !parsers[s].in_reset "pop reached a parser in reset";
  assert parsers[s].pair_credits[d] < BUFFER_DEPTH "pair credit overflow";
  parsers[s].pair_credits[d] := parsers[s].pair_credits[d] + 1;
end;

-- The sequence check is made as the beat enters the FIFO, not at its head.
-- Both see the same order of beats, so they accept the same ones, and a
-- dropped beat then leaves no state behind.
procedure receive_beat(s: source_t; beat: beat_t);
begin
  alias parser: parsers[s] do
    assert !parser.in_reset "beat reached a parser in reset";
    assert parser.count < FIFO_DEPTH "ingress FIFO overflow";
    if acceptable(parser, beat) then
      if isundefined(parser.current) then
        parser.current := beat.id;
      end;
      parser.seen[beat.position] := true;
      if forall p: position_t do parser.seen[p] end then
        parser.current := next_id(parser.current);
        for p: position_t do
          parser.seen[p] := false;
        end;
      end;
      parser.fifo[parser.count] := beat;
      parser.count := parser.count + 1;
    else
      credit_to_partner(s);
    end;
  end;
end;

procedure clear_partner(var partner: partner_t; id: id_t);
begin
  partner.in_reset := true;
  partner.credits := 0;
  partner.id := id;
  for p: position_t do
    partner.sent[p] := false;
  end;
  partner.finished := false;
end;

procedure clear_parser(var parser: parser_t);
begin
  parser.in_reset := true;
  parser.credits_owed := 0;
  undefine parser.fifo;
  parser.count := 0;
  undefine parser.current;
  for p: position_t do
    parser.seen[p] := false;
  end;
  for d: destination_t do
    parser.pair_credits[d] := 0;
  end;
end;

procedure clear_partition(var partition: partition_t);
begin
  partition.in_reset := true;
  for s: source_t do
    partition.pops_owed[s] := 0;
    undefine partition.buffers[s].entries;
    partition.buffers[s].count := 0;
  end;
  for x: slot_t do
    partition.slots[x].state := FREE;
    undefine partition.slots[x].id;
    undefine partition.slots[x].data;
  end;
  undefine partition.order;
  partition.order_count := 0;
  undefine partition.last_drained;
end;

procedure core_reset(id: id_t);
begin
  for s: source_t do
    clear_partner(partners[s], id);
    clear_parser(parsers[s]);
  end;
  for d: destination_t do
    clear_partition(partitions[d]);
  end;
end;

function minus(id: id_t; base: id_t): id_t;
begin
  return (id + IDS - base) % IDS;
end;

-- Every rule is unchanged when all IDs move by the same amount, so the
-- state is stored with the IDs taken relative to partner 0. This also
-- covers a reset that restarts the partners at any ID.
procedure rotate_ids();
var
  base: id_t;
begin
  base := partners[0].id;
  for s: source_t do
    partners[s].id := minus(partners[s].id, base);
    for i: fifo_index_t do
      if i < parsers[s].count then
        parsers[s].fifo[i].id := minus(parsers[s].fifo[i].id, base);
      end;
    end;
    if !isundefined(parsers[s].current) then
      parsers[s].current := minus(parsers[s].current, base);
    end;
  end;
  for d: destination_t do
    alias partition: partitions[d] do
      for s: source_t do
        for i: buffer_index_t do
          if i < partition.buffers[s].count then
            partition.buffers[s].entries[i].id := minus(partition.buffers[s].entries[i].id, base);
          end;
        end;
      end;
      for x: slot_t do
        if !isundefined(partition.slots[x].id) then
          partition.slots[x].id := minus(partition.slots[x].id, base);
        end;
        for c: cell_t do
          if !isundefined(partition.slots[x].data[c]) then
            partition.slots[x].data[c] := minus(partition.slots[x].data[c], base);
          end;
        end;
      end;
      if !isundefined(partition.last_drained) then
        partition.last_drained := minus(partition.last_drained, base);
      end;
    end;
  end;
end;

-- Power-on state: every unit held in reset

startstate "power on"
begin
  core_reset(0);
  resets_left := RESETS;
  bad_beats_left := BAD_BEATS;
end;

-- Link reset in mid-traffic

rule "core reset"
  resets_left > 0
==>
begin
  core_reset(partners[0].id);
  rotate_ids();
  resets_left := resets_left - 1;
end;

-- Reset release, in any order the variants allow

ruleset s: source_t do
  rule "release partner"
    partners[s].in_reset
  ==>
  begin
    partners[s].in_reset := false;
  end;

  rule "release parser"
    parsers[s].in_reset
  ==>
  begin
    parsers[s].in_reset := false;
    parsers[s].credits_owed := FIFO_DEPTH;
  end;
end;

ruleset d: destination_t do
  rule "release partition"
    partitions[d].in_reset
    & (PARTITION_RELEASE_FIRST | forall s: source_t do !parsers[s].in_reset end)
  ==>
  begin
    partitions[d].in_reset := false;
    for s: source_t do
      partitions[d].pops_owed[s] := BUFFER_DEPTH;
    end;
  end;
end;

-- Ingress link

ruleset s: source_t; p: position_t do
  -- The chunks of one pair are interchangeable, so they are sent in order
  -- to keep the state count down.
  rule "partner sends a beat"
    !partners[s].in_reset & partners[s].credits > 0 & !partners[s].sent[p]
    & (p % BEATS_PER_PAIR = 0 | partners[s].sent[p - 1])
  ==>
  var
    beat: beat_t;
  begin
    beat.id := partners[s].id;
    beat.position := p;
    partners[s].credits := partners[s].credits - 1;
    receive_beat(s, beat);
    partners[s].sent[p] := true;
    if all_sent(partners[s]) then
      partners[s].id := next_id(partners[s].id);
      for q: position_t do
        partners[s].sent[q] := false;
      end;
      partners[s].finished := true;
    end;
    rotate_ids();
  end;
end;

ruleset id: id_t; p: position_t do
  rule "partner sends a bad beat"
    bad_beats_left > 0 & !partners[FAULTY_SOURCE].in_reset & partners[FAULTY_SOURCE].credits > 0
    & ((id = partners[FAULTY_SOURCE].id & partners[FAULTY_SOURCE].sent[p])
       | (id = previous_id(partners[FAULTY_SOURCE].id) & partners[FAULTY_SOURCE].finished)
       | (id = next_id(partners[FAULTY_SOURCE].id) & any_sent(partners[FAULTY_SOURCE])))
  ==>
  var
    beat: beat_t;
  begin
    beat.id := id;
    beat.position := p;
    partners[FAULTY_SOURCE].credits := partners[FAULTY_SOURCE].credits - 1;
    receive_beat(FAULTY_SOURCE, beat);
    bad_beats_left := bad_beats_left - 1;
  end;
end;

ruleset s: source_t do
  rule "parser sends a credit after reset"
    !parsers[s].in_reset & parsers[s].credits_owed > 0
    & (CREDITS_BEFORE_PARTNER | !partners[s].in_reset)
  ==>
  begin
    credit_to_partner(s);
    parsers[s].credits_owed := parsers[s].credits_owed - 1;
  end;

  rule "parser sends the head beat to its partition"
    !parsers[s].in_reset & parsers[s].count > 0
    & parsers[s].pair_credits[destination_of(parsers[s].fifo[0].position)] > 0
  ==>
  var
    beat: beat_t;
    d: destination_t;
  begin
    beat := parsers[s].fifo[0];
    d := destination_of(beat.position);
    parsers[s].pair_credits[d] := parsers[s].pair_credits[d] - 1;
    pop_fifo(parsers[s]);
    credit_to_partner(s);

    alias buffer: partitions[d].buffers[s] do
      assert !partitions[d].in_reset "beat reached a partition in reset";
      assert buffer.count < BUFFER_DEPTH "input buffer overflow";
      buffer.entries[buffer.count].id := beat.id;
      buffer.entries[buffer.count].chunk := beat.position % BEATS_PER_PAIR;
      buffer.count := buffer.count + 1;
    end;
  end;
end;

-- Pops that load the pair credits after reset

ruleset d: destination_t; s: source_t do
  rule "partition pops an entry after reset"
    !partitions[d].in_reset & partitions[d].pops_owed[s] > 0
  ==>
  begin
    pop_to_parser(d, s);
    partitions[d].pops_owed[s] := partitions[d].pops_owed[s] - 1;
  end;
end;

procedure write_beat(d: destination_t; s: source_t; x: slot_t);
var
  cell: cell_t;
begin
  alias partition: partitions[d]; buffer: partitions[d].buffers[s] do
    cell := s * BEATS_PER_PAIR + buffer.entries[0].chunk;
    assert partition.slots[x].state = OPEN & partition.slots[x].id = buffer.entries[0].id
      "slot no longer open with the beat's ID";
    assert isundefined(partition.slots[x].data[cell]) "beat written twice";
    partition.slots[x].data[cell] := buffer.entries[0].id;

    for i: buffer_index_t do
      if i + 1 < buffer.count then
        buffer.entries[i] := buffer.entries[i + 1];
      end;
    end;
    buffer.count := buffer.count - 1;
    undefine buffer.entries[buffer.count];
    pop_to_parser(d, s);

    if column_full(partition.slots[x]) then
      partition.slots[x].state := COMPLETE;
      partition.order[partition.order_count] := x;
      partition.order_count := partition.order_count + 1;
    end;
  end;
end;

-- Lookup and write of the head beats of any nonempty set of sources in one
-- cycle. A hit is written at once. One miss allocates a slot, other misses on
-- its ID share it, and misses on other IDs wait for a later cycle.

ruleset d: destination_t; set: 1..(1 << SOURCES) - 1 do
  rule "column lookup and write"
    !partitions[d].in_reset
    & forall s: source_t do
        ((set >> s) & 1) = 0 | partitions[d].buffers[s].count > 0
      end
  ==>
  var
    slot: array [source_t] of 0..SLOTS;
    winner: 0..SOURCES;
    free: 0..SLOTS;
    id: id_t;
  begin
    alias partition: partitions[d] do
      winner := SOURCES;
      for s: source_t do
        slot[s] := SLOTS;
        if ((set >> s) & 1) = 1 then
          for x: slot_t do
            if partition.slots[x].state = OPEN & partition.slots[x].id = partition.buffers[s].entries[0].id then
              slot[s] := x;
            end;
          end;
          if slot[s] = SLOTS & winner = SOURCES then
            winner := s;
          end;
        end;
      end;

      for s: source_t do
        if ((set >> s) & 1) = 1 & slot[s] = SLOTS then
          free := SLOTS;
          for x: slot_t do
            if free = SLOTS & partition.slots[x].state = FREE then
              free := x;
            end;
          end;
          id := partition.buffers[s].entries[0].id;
          -- Variant without the one-allocation rule: every miss takes a slot of its own
          if free < SLOTS & (s = winner | ALLOCATE_PER_MISS) then
            partition.slots[free].state := OPEN;
            partition.slots[free].id := id;
            undefine partition.slots[free].data;
            slot[s] := free;
            for t: source_t do
              if t > s & ((set >> t) & 1) = 1 & slot[t] = SLOTS
                 & partition.buffers[t].entries[0].id = id & !ALLOCATE_PER_MISS then
                slot[t] := free;
              end;
            end;
          end;
        end;
      end;

      for s: source_t do
        if slot[s] < SLOTS then
          write_beat(d, s, slot[s]);
        end;
      end;
    end;
  end;
end;

-- Drain of the oldest complete column, its beats in source order

ruleset d: destination_t do
  rule "drain a column"
    !partitions[d].in_reset & partitions[d].order_count > 0
  ==>
  var
    x: slot_t;
  begin
    alias partition: partitions[d] do
      x := partition.order[0];
      assert partition.slots[x].state = COMPLETE "draining a column that is not complete";
      if !isundefined(partition.last_drained) then
        assert partition.slots[x].id = next_id(partition.last_drained) "columns drained out of order";
      end;
      for cell: cell_t do
        assert !isundefined(partition.slots[x].data[cell]) "drained a beat never written";
        assert partition.slots[x].data[cell] = partition.slots[x].id "drained a beat of another collective";
      end;

      partition.last_drained := partition.slots[x].id;
      partition.slots[x].state := FREE;
      undefine partition.slots[x].id;
      undefine partition.slots[x].data;
      for i: slot_t do
        if i + 1 < partition.order_count then
          partition.order[i] := partition.order[i + 1];
        end;
      end;
      partition.order_count := partition.order_count - 1;
      undefine partition.order[partition.order_count];
    end;
  end;
end;

-- Properties. Deadlock is the verifier's own check: a state from which no
-- transition leads anywhere else.

invariant "a slot holds one collective ID"
  forall d: destination_t do
    forall x: slot_t do
      forall y: slot_t do
        x = y
        | partitions[d].slots[x].state != OPEN
        | partitions[d].slots[y].state != OPEN
        | partitions[d].slots[x].id != partitions[d].slots[y].id
      end
    end
  end;
