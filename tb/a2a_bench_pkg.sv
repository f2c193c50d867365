// Random numbers and beat orders for the engine testbench
package a2a_bench_pkg;

  import a2a_pkg::*;
  import a2a_reference_pkg::*;

  localparam int ORDER_ROTATING = 0;
  localparam int ORDER_CHUNK_MAJOR = 1;
  localparam int ORDER_SHUFFLED = 2;

  typedef struct {
    header_t header;
    beat_t data;
    longint unsigned not_before;
  } ingress_beat_t;

  typedef ingress_beat_t beat_queue_t [$];
  typedef int position_list_t [$];

  // xorshift64, so every simulator draws the same numbers
  class a2a_random;
    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function beat_t beat();
      beat_t value;
      for (int word = 0; word < BEAT_BITS / 32; word++) value[32*word +: 32] = next();
      return value;
    endfunction
  endclass

  class a2a_traffic;
    a2a_random random;
    int unsigned seed;
    int unsigned generated [NUM_RANKS];
    bit clear_stuck_bits;

    function new(a2a_random random, int unsigned seed);
      this.random = random;
      this.seed = seed;
      clear_stuck_bits = 0;
      foreach (generated[source]) generated[source] = 0;
    endfunction

    // Beat positions of one collective in sending order
    function position_list_t positions(int source, int order, int first_destination);
      position_list_t result;
      int swap;
      int other;
      for (int k = 0; k < COLUMN_BEATS; k++) begin
        if (order == ORDER_CHUNK_MAJOR) result.push_back(((source + k / 8) % NUM_RANKS) * BEATS_PER_CHUNK + k % 8);
        else result.push_back(((source + k) % NUM_RANKS) * BEATS_PER_CHUNK + k / 8);
      end
      if (order == ORDER_SHUFFLED) begin
        for (int k = COLUMN_BEATS - 1; k > 0; k--) begin
          other = random.below(k + 1);
          swap = result[k];
          result[k] = result[other];
          result[other] = swap;
        end
      end
      if (first_destination >= 0) begin
        for (int k = 0; k < COLUMN_BEATS; k++) begin
          if (result[k] == first_destination * BEATS_PER_CHUNK) begin
            result[k] = result[0];
            result[0] = first_destination * BEATS_PER_CHUNK;
          end
        end
      end
      return result;
    endfunction

    function beat_t data(int source, int unsigned index, int position);
      beat_t value;
      value = beat_data(seed, index, source, position);
      // A stuck-at-1 read bit must meet a stored 0 to give a correctable error
      if (clear_stuck_bits) begin
        value[5] = 1'b0;
        value[128 + 5] = 1'b0;
      end
      return value;
    endfunction

    function int unsigned next_index(int source);
      return generated[source]++;
    endfunction

    // All 64 beats of one source's collective; the first waits for not_before
    function beat_queue_t collective(int source, id_t id, int order, int first_destination, longint unsigned not_before);
      beat_queue_t beats;
      position_list_t order_list;
      ingress_beat_t beat;
      int unsigned index;
      index = next_index(source);
      order_list = positions(source, order, first_destination);
      foreach (order_list[k]) begin
        beat.header = make_header(id, source, order_list[k]);
        beat.data = data(source, index, order_list[k]);
        beat.not_before = (k == 0) ? not_before : 0;
        beats.push_back(beat);
      end
      return beats;
    endfunction
  endclass

endpackage
