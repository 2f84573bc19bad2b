// Reference model of the bank group table
package bank_group_model_pkg;

  localparam int KEY_BITS = 104;
  localparam int ACTION_BITS = 20;
  localparam int MODEL_WAYS = 4;
  localparam int MODEL_BANKS = 8;
  localparam int MODEL_ROWS = 256;
  localparam int BUCKETS = MODEL_BANKS * MODEL_ROWS;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] RESET_SEED = 32'hFFFF_FFFF;

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_MOVE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  typedef logic [KEY_BITS-1:0] key_t;
  typedef logic [ACTION_BITS-1:0] action_t;
  typedef logic [127:0] entry_t;
  typedef logic [MODEL_WAYS*128-1:0] bucket_t;

  typedef struct {
    longint cycle;
    bucket_t data;
  } snapshot_t;

  typedef struct {
    bit hit;
    action_t action;
  } answer_t;

  // Hash
  function automatic logic [31:0] crc32(logic [31:0] seed, key_t key);
    logic [31:0] crc;
    logic feedback;
    crc = seed;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  // Bucket number is {row, bank}, the low 11 bits of the hash
  function automatic int bucket_of(logic [31:0] seed, key_t key);
    logic [31:0] hash;
    hash = crc32(seed, key);
    return int'(hash[10:0]);
  endfunction

  function automatic int bank_of(int bucket);
    return bucket % MODEL_BANKS;
  endfunction

  function automatic int row_of(int bucket);
    return bucket / MODEL_BANKS;
  endfunction

  function automatic int bucket_at(int bank, int row);
    return row * MODEL_BANKS + bank;
  endfunction

  // A key in a chosen bucket. The CRC is linear, so we pick the upper 72 key
  // bits freely and solve for the low 32 by running 32 zero steps backwards.
  function automatic key_t key_in_bucket(logic [31:0] seed, int bucket, logic [71:0] upper, logic [20:0] spare_hash);
    logic [31:0] state;
    logic [31:0] target;
    logic [31:0] undone;
    logic feedback;
    key_t key;
    state = seed;
    for (int i = 71; i >= 0; i--) begin
      feedback = state[31] ^ upper[i];
      state = {state[30:0], 1'b0};
      if (feedback)
        state = state ^ CRC_POLY;
    end
    target = {spare_hash, 11'(bucket)};
    undone = target;
    for (int i = 0; i < 32; i++) begin
      if (undone[0])
        undone = {1'b1, 31'((undone ^ CRC_POLY) >> 1)};
      else
        undone = {1'b0, 31'(undone >> 1)};
    end
    key = {upper, state ^ undone};
    return key;
  endfunction

  function automatic entry_t make_entry(key_t key, action_t action);
    entry_t entry;
    entry = {1'b0, 2'b00, 1'b1, action, key};
    entry[127] = ^entry[126:0];
    return entry;
  endfunction

  function automatic answer_t search(bucket_t data, key_t key);
    answer_t answer;
    entry_t entry;
    answer.hit = 0;
    answer.action = '0;
    for (int way = 0; way < MODEL_WAYS; way++) begin
      entry = data[128 * way +: 128];
      if (entry[124] && entry[KEY_BITS-1:0] == key) begin
        answer.hit = 1;
        answer.action = entry[123:104];
        return answer;
      end
    end
    return answer;
  endfunction

  // Deterministic random numbers, the same in every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function key_t key();
      longint unsigned high;
      longint unsigned low;
      high = next();
      low = next();
      return {high[39:0], low};
    endfunction

    function action_t action();
      longint unsigned value;
      value = next();
      return value[ACTION_BITS-1:0];
    endfunction

    function key_t key_in(logic [31:0] seed, int bucket);
      longint unsigned high;
      longint unsigned low;
      high = next();
      low = next();
      return key_in_bucket(seed, bucket, {high[7:0], low}, high[40:20]);
    endfunction
  endclass

  // Table contents with the history of every bucket since the last reset
  class table_model;
    snapshot_t history [BUCKETS][$];
    longint updates_applied;
    longint updates_ignored;

    function new();
      clear(0);
    endfunction

    function void clear(longint cycle);
      snapshot_t empty;
      empty.cycle = cycle;
      empty.data = '0;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        history[bucket].delete();
        history[bucket].push_back(empty);
      end
      updates_applied = 0;
      updates_ignored = 0;
    endfunction

    function bucket_t current(int bucket);
      return history[bucket][history[bucket].size() - 1].data;
    endfunction

    function entry_t entry(int bucket, int way);
      bucket_t data;
      data = current(bucket);
      return data[128 * way +: 128];
    endfunction

    function int last_index(int bucket);
      return history[bucket].size() - 1;
    endfunction

    // Newest snapshot made at or before the cycle
    function int index_at(int bucket, longint cycle);
      for (int i = history[bucket].size() - 1; i > 0; i--)
        if (history[bucket][i].cycle <= cycle)
          return i;
      return 0;
    endfunction

    function answer_t answer_of(int bucket, int index, key_t key);
      return search(history[bucket][index].data, key);
    endfunction

    // Returns 1 when the update changes the bucket
    function bit apply(logic [1:0] op, key_t key, action_t action, logic [2:0] way, logic [2:0] dest_way,
                       logic [31:0] seed, longint cycle, output int bucket);
      snapshot_t next;
      bucket = bucket_of(seed, key);
      if (op == OP_RESERVED || int'(way) >= MODEL_WAYS || (op == OP_MOVE && (int'(dest_way) >= MODEL_WAYS || dest_way == way))) begin
        updates_ignored++;
        return 0;
      end
      next.cycle = cycle;
      next.data = current(bucket);
      case (op)
        OP_INSERT: next.data[128 * way +: 128] = make_entry(key, action);
        OP_CLEAR: next.data[128 * way +: 128] = '0;
        default: begin
          next.data[128 * dest_way +: 128] = next.data[128 * way +: 128];
          next.data[128 * way +: 128] = '0;
        end
      endcase
      history[bucket].push_back(next);
      updates_applied++;
      return 1;
    endfunction
  endclass

endpackage
