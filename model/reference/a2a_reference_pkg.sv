// Transaction-level reference model of the transpose engine
package a2a_reference_pkg;

  import a2a_pkg::*;

  typedef logic [BEAT_BITS-1:0] beat_t;
  typedef logic [HEADER_BITS-1:0] header_t;
  typedef logic [ID_BITS-1:0] id_t;

  localparam int COLUMN_BEATS = NUM_RANKS * BEATS_PER_CHUNK;
  localparam int COUNTER_MAX = 16'hffff;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h040;
  localparam logic [11:0] ADDRESS_ECC_CORRECTED = 12'h060;
  localparam logic [11:0] ADDRESS_ECC_UNCORRECTED = 12'h080;
  localparam logic [11:0] ADDRESS_BIST_RESULT = 12'h100;
  localparam logic [31:0] DESIGN_ID = 32'ha2a0_0100;

  localparam int STATUS_LINKS_RELEASED = 0;
  localparam int STATUS_BIST_RUNNING = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;
  localparam int BIST_RESULT_DONE = 16;

  // Test access
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_IJTAG = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h0a2a_0001;
  localparam int SEQ_BITS = 4;
  localparam int PARTITION_REGISTER_BITS = 14;
  localparam int MACROS_PER_PARTITION = 12;

  function automatic header_t make_header(id_t id, int source, int position);
    header_t header;
    header[HEADER_ID_LSB +: ID_BITS] = id;
    header[HEADER_SOURCE_LSB +: RANK_BITS] = source[RANK_BITS-1:0];
    header[HEADER_BEAT_LSB +: 6] = position[5:0];
    return header;
  endfunction

  // SplitMix64 finalizer, used as a hash for beat contents
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic beat_t beat_data(int unsigned seed, int unsigned collective, int source, int position);
    beat_t data;
    logic [63:0] key;
    key = {seed[15:0], collective[23:0], 8'(source), 8'(position), 8'h00};
    for (int word = 0; word < BEAT_BITS / 64; word++) begin
      data[64*word +: 64] = mix64(key | 64'(word));
    end
    return data;
  endfunction

  class a2a_column;
    int unsigned index;
    id_t id;
    int filled;
    int drained;
    bit present [COLUMN_BEATS];
    beat_t data [COLUMN_BEATS];

    function new(int unsigned index, id_t id);
      this.index = index;
      this.id = id;
      filled = 0;
      drained = 0;
      foreach (present[slot]) present[slot] = 0;
    endfunction
  endclass

  class a2a_reference_model;

    // Parser sequence state per link
    bit has_id [NUM_RANKS];
    id_t current_id [NUM_RANKS];
    logic [63:0] seen [NUM_RANKS];
    int unsigned link_collective [NUM_RANKS];
    int unsigned drop_count [NUM_RANKS];
    int unsigned accepted [NUM_RANKS];

    // Columns per destination, keyed by collective index since reset
    a2a_column columns [NUM_RANKS][int unsigned];
    int unsigned drain_index [NUM_RANKS];
    int unsigned drained [NUM_RANKS];

    string model_error;

    function new();
      reset();
    endfunction

    function void reset();
      for (int rank = 0; rank < NUM_RANKS; rank++) begin
        has_id[rank] = 0;
        current_id[rank] = '0;
        seen[rank] = '0;
        link_collective[rank] = 0;
        drop_count[rank] = 0;
        accepted[rank] = 0;
        columns[rank].delete();
        drain_index[rank] = 0;
        drained[rank] = 0;
      end
      model_error = "";
    endfunction

    function void clear_drop_count(int link);
      drop_count[link] = 0;
    endfunction

    function void count_drop(int link);
      if (drop_count[link] < COUNTER_MAX) drop_count[link]++;
    endfunction

    // Sequence check of one ingress beat; returns 1 when the beat is accepted
    function bit ingress(int link, header_t header, beat_t data);
      int source;
      id_t id;
      int position;
      int destination;
      int slot;
      int unsigned index;
      a2a_column column;

      source = int'(header_source(header));
      id = header_id(header);
      position = int'(header_beat(header));

      if (source != link) begin
        count_drop(link);
        return 0;
      end
      if (!has_id[link]) begin
        has_id[link] = 1;
        current_id[link] = id;
      end
      if (id != current_id[link] || seen[link][position]) begin
        count_drop(link);
        return 0;
      end

      seen[link][position] = 1'b1;
      accepted[link]++;
      destination = position / BEATS_PER_CHUNK;
      slot = link * BEATS_PER_CHUNK + position % BEATS_PER_CHUNK;
      index = link_collective[link];
      if (!columns[destination].exists(index)) begin
        column = new(index, id);
        columns[destination][index] = column;
      end
      column = columns[destination][index];
      if (column.id != id && model_error == "") begin
        $sformat(model_error, "collective %0d mixes IDs %0d and %0d in partition %0d", index, column.id, id, destination);
      end
      column.present[slot] = 1;
      column.data[slot] = data;
      column.filled++;

      if (&seen[link]) begin
        seen[link] = '0;
        current_id[link] = id + 1'b1;
        link_collective[link]++;
      end
      return 1;
    endfunction

    // Compare one egress beat with the next one expected; returns 1 when it matches
    function bit egress(int partition, header_t header, beat_t data, bit error_flag, output string message);
      a2a_column column;
      int slot;
      header_t expected_header;
      bit match;

      message = "";
      if (!columns[partition].exists(drain_index[partition])) begin
        $sformat(message, "egress%0d: unexpected beat header %h", partition, header);
        return 0;
      end
      column = columns[partition][drain_index[partition]];
      slot = column.drained;
      expected_header = make_header(column.id, slot / BEATS_PER_CHUNK, partition * BEATS_PER_CHUNK + slot % BEATS_PER_CHUNK);
      match = 1;
      if (column.filled != COLUMN_BEATS) begin
        $sformat(message, "egress%0d: beat of collective %0d (ID %0d) before its column is complete", partition, column.index, column.id);
        match = 0;
      end else if (header !== expected_header) begin
        $sformat(message, "egress%0d: header %h, expected %h (collective %0d, beat %0d)", partition, header, expected_header, column.index, slot);
        match = 0;
      end else if (data !== column.data[slot]) begin
        $sformat(message, "egress%0d: data mismatch at header %h (collective %0d, beat %0d)", partition, header, column.index, slot);
        match = 0;
      end else if (error_flag !== 1'b0) begin
        $sformat(message, "egress%0d: error flag set at header %h", partition, header);
        match = 0;
      end

      column.drained++;
      drained[partition]++;
      if (column.drained == COLUMN_BEATS) begin
        columns[partition].delete(drain_index[partition]);
        drain_index[partition]++;
      end
      return match;
    endfunction

    // Accepted beats not yet drained on one egress link
    function int unsigned pending(int partition);
      a2a_column open_columns [int unsigned];
      int unsigned total = 0;
      open_columns = columns[partition];
      foreach (open_columns[index]) total += open_columns[index].filled - open_columns[index].drained;
      return total;
    endfunction

    function int unsigned pending_all();
      int unsigned total = 0;
      for (int rank = 0; rank < NUM_RANKS; rank++) total += pending(rank);
      return total;
    endfunction

    // Columns that still wait for beats
    function int unsigned incomplete_columns();
      int unsigned total = 0;
      a2a_column open_columns [int unsigned];
      for (int rank = 0; rank < NUM_RANKS; rank++) begin
        open_columns = columns[rank];
        foreach (open_columns[index]) begin
          if (open_columns[index].filled != COLUMN_BEATS) total++;
        end
      end
      return total;
    endfunction

    // Value of a register that the map alone fixes; returns 0 for live registers
    function bit fixed_register(logic [11:0] address, output logic [31:0] value);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      value = '0;
      if (word == ADDRESS_ID) value = DESIGN_ID;
      if (word == ADDRESS_SCRATCH || word == ADDRESS_STATUS) return 0;
      if (word >= ADDRESS_DROP_COUNT && word < ADDRESS_DROP_COUNT + 4 * NUM_RANKS) return 0;
      if (word >= ADDRESS_ECC_CORRECTED && word < ADDRESS_ECC_CORRECTED + 4 * NUM_RANKS) return 0;
      if (word >= ADDRESS_ECC_UNCORRECTED && word < ADDRESS_ECC_UNCORRECTED + 4 * NUM_RANKS) return 0;
      if (word >= ADDRESS_BIST_RESULT && word < ADDRESS_BIST_RESULT + 4 * NUM_RANKS) return 0;
      return 1;
    endfunction

  endclass

endpackage
