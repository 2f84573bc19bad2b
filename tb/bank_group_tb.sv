// Self-checking testbench of the bank group
module bank_group_tb;

  // Clock periods come from plusargs, so every delay below is a variable
  // verilator lint_off ZERODLY

  import bank_group_model_pkg::*;

  // Clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // Ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic lookup_valid [2] = '{1'b0, 1'b0};
  logic lookup_ready [2];
  key_t lookup_key [2] = '{'0, '0};
  logic result_valid [2];
  logic result_hit [2];
  action_t result_action [2];
  logic result_error [2];
  logic update_valid = 1'b0;
  logic update_ready;
  logic [1:0] update_op = '0;
  key_t update_key = '0;
  action_t update_action = '0;
  logic [2:0] update_way = '0;
  logic [2:0] update_dest_way = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [bank_group_pkg::SCAN_CHAINS-1:0] scan_out;

  bank_group dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .lookup0_valid         (lookup_valid[0]),
    .lookup0_ready         (lookup_ready[0]),
    .lookup0_key           (lookup_key[0]),
    .lookup0_result_valid  (result_valid[0]),
    .lookup0_result_hit    (result_hit[0]),
    .lookup0_result_action (result_action[0]),
    .lookup0_result_error  (result_error[0]),
    .lookup1_valid         (lookup_valid[1]),
    .lookup1_ready         (lookup_ready[1]),
    .lookup1_key           (lookup_key[1]),
    .lookup1_result_valid  (result_valid[1]),
    .lookup1_result_hit    (result_hit[1]),
    .lookup1_result_action (result_action[1]),
    .lookup1_result_error  (result_error[1]),
    .update_valid          (update_valid),
    .update_ready          (update_ready),
    .update_op             (update_op),
    .update_key            (update_key),
    .update_action         (update_action),
    .update_way            (update_way),
    .update_dest_way       (update_dest_way),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .scan_en               (1'b0),
    .test_mode             (test_mode),
    .scan_in               ('0),
    .scan_out              (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int run_seed = 1;
  longint watchdog_cycles = 20000;
  longint test_start_cycle = 0;
  random_source rng;
  table_model model;

  event tick_done;
  event ring_tick_done;

  localparam longint LATENCY_LIMIT = 14;
  localparam longint VISIBLE_AFTER = 128;
  localparam longint READY_AFTER_RESET = 300;
  localparam longint RESET_DROP_WINDOW = 6;
  localparam longint REGISTER_DELAY = 100;
  localparam longint FORCED_AGE = 15;
  localparam longint FORCED_SPACING = 5;
  localparam longint STALL_WINDOW = 60;
  localparam longint MACRO_QUIET_AFTER = 64;
  localparam logic [6:0] REG_SEED = 7'h00;
  localparam logic [6:0] REG_ENABLE = 7'h01;
  localparam logic [6:0] REG_DIRECT_ERRORS = 7'h02;
  localparam logic [6:0] REG_REBUILD_FAILURES = 7'h03;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    $fatal(1, "testbench check failed");
  endfunction

  // ---------------------------------------------------------------------------
  // Lookup bookkeeping

  typedef struct {
    key_t key;
    longint accepted;
    bit done;
    bit hit;
    action_t action;
    bit error;
    longint returned;
  } lookup_record_t;

  lookup_record_t inflight [2][$];

  typedef struct {
    longint cycle;
    int bank;
    int row;
  } error_event_t;

  error_event_t error_events [$];

  // Seed changes
  typedef struct {
    longint start;
    longint stop;
    longint updates_from;
    logic [31:0] old_seed;
    logic [31:0] new_seed;
  } seed_change_t;

  seed_change_t seed_changes [$];
  logic [31:0] epoch_seed = RESET_SEED;
  logic [31:0] core_seed = RESET_SEED;

  // Visibility floors
  int floor_index [BUCKETS];
  longint floor_cycle [BUCKETS];
  int floor_before [BUCKETS];

  // Earlier visibility
  longint strict_from [BUCKETS];
  int strict_index [BUCKETS];

  // Double faults
  bit poisoned [BUCKETS];
  longint poisoned_from [BUCKETS];

  typedef struct {
    int bank;
    int way;
    int row;
    logic [127:0] mask;
  } allowance_t;

  allowance_t fault_allowances [$];

  // Statistics
  longint accepted_lookups = 0;
  longint dropped_lookups = 0;
  longint checked_lookups = 0;
  longint error_results = 0;
  longint hit_results = 0;
  longint latency_max = 0;
  longint direct_errors_min = 0;
  longint direct_errors_max = 0;
  bit measuring = 0;
  longint measure_lookups = 0;
  longint measure_cycles = 0;
  longint measure_ready_low = 0;

  // ---------------------------------------------------------------------------
  // Traffic and update sources

  typedef enum int {TRAFFIC_IDLE, TRAFFIC_RANDOM, TRAFFIC_HOT, TRAFFIC_BANK} traffic_t;

  traffic_t traffic [2] = '{TRAFFIC_IDLE, TRAFFIC_IDLE};
  key_t hot_key [2];
  int hit_percent = 70;
  int duty_percent = 100;
  int row_low = 0;
  int row_high = MODEL_ROWS - 1;
  int shared_bank = 0;
  typedef struct {
    bit idle;
    key_t key;
  } slot_t;

  slot_t directed [2][$];
  longint offered_at [2] = '{0, 0};
  longint max_wait [2] = '{0, 0};
  bit lookup_taken [2] = '{1'b0, 1'b0};
  key_t background_keys [$];
  key_t bank_keys [MODEL_BANKS][$];

  typedef struct {
    logic [1:0] op;
    key_t key;
    action_t action;
    logic [2:0] way;
    logic [2:0] dest_way;
  } update_t;

  update_t update_queue [$];
  int update_every = 0;
  int ignored_percent = 0;
  bit updates_paused = 0;
  bit update_taken = 0;
  longint accepted_updates = 0;
  longint last_update_cycle = -1000;
  longint last_lookup_cycle = -1000;
  longint burst_accepts [$];
  bit burst_recording = 0;
  longint core_ready_cycle = -1000;
  longint macro_reset_edges = 0;
  longint macro_idle_edges = 0;
  longint update_history [$];
  longint last_stall_cycle = -1000;
  longint stall_cycles = 0;

  // ---------------------------------------------------------------------------
  // Core state as the testbench sees it

  bit outputs_armed = 0;
  longint reset_fall_cycle = -1;
  longint reset_release_cycle = -1;
  bit core_starting = 0;
  bit [2:0] ready_seen = '0;
  longint ready_rise_cycle [3] = '{-1, -1, -1};
  longint first_accept_cycle [3] = '{-1, -1, -1};
  int faults_at_reset = 0;
  logic [2:0] enable_core = 3'b111;
  logic [2:0] enable_next = 3'b111;
  bit enable_changing = 0;
  bit update_ready_fell = 0;

  // ---------------------------------------------------------------------------
  // Ring state

  typedef struct {
    logic [7:0] command;
    logic [31:0] data;
    int id;
    bit dropped;
  } frame_t;

  typedef struct {
    frame_t frame;
    logic [31:0] expected;
    bit check;
    longint in_start;
  } ring_expect_t;

  frame_t ring_todo [$];
  ring_expect_t ring_expect [$];
  logic [31:0] ring_result [int];
  longint ring_done_cycle [int];
  int ring_next_id = 0;
  int ring_position = -1;
  frame_t ring_current;
  int ring_gap = 0;
  int ring_idle_between = 1;
  longint ring_delay = -1;
  logic [7:0] ring_out_bytes [5];
  int ring_out_count = 0;
  longint ring_out_start = 0;
  logic [31:0] ring_seed_reg = RESET_SEED;
  logic [31:0] ring_enable_reg = 32'h7;
  bit ring_armed = 0;
  bit ring_draw_skip = 0;
  longint ring_release_edge = -1;
  bit ring_in_reset = 1;
  longint ring_fall_edge = -1;

  // ---------------------------------------------------------------------------
  // Seeds

  function automatic int lookup_seeds(longint accepted, output logic [31:0] seeds [2]);
    logic [31:0] seed;
    seed = epoch_seed;
    foreach (seed_changes[i]) begin
      if (accepted < seed_changes[i].start)
        break;
      if (accepted <= seed_changes[i].stop) begin
        seeds[0] = seed_changes[i].old_seed;
        seeds[1] = seed_changes[i].new_seed;
        return seeds[0] == seeds[1] ? 1 : 2;
      end
      seed = seed_changes[i].new_seed;
    end
    seeds[0] = seed;
    seeds[1] = seed;
    return 1;
  endfunction

  function automatic logic [31:0] update_seed(longint accepted);
    logic [31:0] seed;
    seed = epoch_seed;
    foreach (seed_changes[i]) begin
      if (accepted < seed_changes[i].start)
        break;
      if (accepted < seed_changes[i].updates_from)
        fail("testbench sent an update while the seed was changing");
      seed = seed_changes[i].new_seed;
    end
    return seed;
  endfunction

  // ---------------------------------------------------------------------------
  // Lookup checks

  function automatic int floor_at(int bucket, longint accepted);
    return floor_cycle[bucket] == accepted ? floor_before[bucket] : floor_index[bucket];
  endfunction

  function automatic void raise_floor(int bucket, longint accepted, int index);
    if (floor_cycle[bucket] != accepted) begin
      floor_before[bucket] = floor_index[bucket];
      floor_cycle[bucket] = accepted;
    end
    if (index > floor_index[bucket])
      floor_index[bucket] = index;
  endfunction

  function automatic void clear_floors();
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      floor_index[bucket] = 0;
      floor_cycle[bucket] = -1;
      floor_before[bucket] = 0;
      poisoned[bucket] = 0;
      poisoned_from[bucket] = 0;
      strict_from[bucket] = longint'(1) << 60;
      strict_index[bucket] = 0;
    end
  endfunction

  function automatic string describe(int bucket);
    return $sformatf("bank %0d row 0x%02h", bank_of(bucket), row_of(bucket));
  endfunction

  function automatic void check_lookup(int pipe, lookup_record_t record);
    logic [31:0] seeds [2];
    int count;
    int bucket;
    int newest;
    int required;
    int oldest;
    int matched_index;
    answer_t answer;
    answer_t expected_new;
    answer_t expected_old;
    string text;

    checked_lookups++;
    count = lookup_seeds(record.accepted, seeds);
    bucket = bucket_of(seeds[0], record.key);
    text = $sformatf("pipe %0d key %h accepted at %0d, result at %0d", pipe, record.key, record.accepted, record.returned);

    // Error results
    if (record.error) begin
      if (!(count == 1 && poisoned[bucket] && record.accepted > poisoned_from[bucket]))
        fail($sformatf("%s: error = 1 without a double fault in %s", text, describe(bucket)));
      if (record.hit || record.action != '0)
        fail($sformatf("%s: error result with hit %0d action %h", text, record.hit, record.action));
      error_results++;
      return;
    end
    if (count == 1 && poisoned[bucket] && record.accepted > poisoned_from[bucket])
      fail($sformatf("%s: %s holds a double fault but the result has error = 0", text, describe(bucket)));

    // Allowed states
    matched_index = -1;
    for (int choice = 0; choice < count; choice++) begin
      bucket = bucket_of(seeds[choice], record.key);
      newest = model.index_at(bucket, record.accepted);
      required = model.index_at(bucket, record.accepted - VISIBLE_AFTER);
      if (count == 1 && record.accepted >= strict_from[bucket] && strict_index[bucket] > required)
        required = strict_index[bucket];
      oldest = required;
      if (floor_at(bucket, record.accepted) > oldest)
        oldest = floor_at(bucket, record.accepted);
      for (int index = oldest; index <= newest; index++) begin
        answer = model.answer_of(bucket, index, record.key);
        if (answer.hit == record.hit && answer.action == record.action) begin
          if (matched_index < 0)
            matched_index = index;
          break;
        end
      end
      if (matched_index >= 0) begin
        if (count == 1)
          raise_floor(bucket, record.accepted, matched_index);
        if (record.hit)
          hit_results++;
        return;
      end
    end

    bucket = bucket_of(seeds[0], record.key);
    newest = model.index_at(bucket, record.accepted);
    required = model.index_at(bucket, record.accepted - VISIBLE_AFTER);
    oldest = required > floor_at(bucket, record.accepted) ? required : floor_at(bucket, record.accepted);
    expected_new = model.answer_of(bucket, newest, record.key);
    expected_old = model.answer_of(bucket, oldest, record.key);
    fail($sformatf("%s in %s: got hit %0d action %h, expected hit %0d action %h (or hit %0d action %h from an older allowed state)",
                   text, describe(bucket), record.hit, record.action,
                   expected_new.hit, expected_new.action, expected_old.hit, expected_old.action));
  endfunction

  // ---------------------------------------------------------------------------
  // Latency bound, relaxed only where more than two parity errors fall within 12 cycles

  function automatic void note_error_event(int bucket, longint when);
    error_event_t event_record;
    if (sram_fault_pkg::applied_faults == 0 && !sram_fault_pkg::power_up_garbage)
      return;
    if (!sram_fault_pkg::row_corrupted(row_of(bucket)))
      return;
    // Only the rows of the last two replays are shared. This is stricter than
    // the interface for a lookup that does not wait in the replay queue, which
    // shares the last replay alone.
    for (int i = error_events.size() - 1; i >= 0 && i >= error_events.size() - 2; i--)
      if (error_events[i].bank == bank_of(bucket) && error_events[i].row == row_of(bucket) &&
          when - error_events[i].cycle <= LATENCY_LIMIT)
        return;
    event_record.cycle = when;
    event_record.bank = bank_of(bucket);
    event_record.row = row_of(bucket);
    error_events.push_back(event_record);
    if (error_events.size() > 64)
      void'(error_events.pop_front());
  endfunction

  function automatic longint latency_bound(longint accepted);
    longint near [$];
    foreach (error_events[i])
      if (error_events[i].cycle >= accepted - LATENCY_LIMIT && error_events[i].cycle <= accepted + LATENCY_LIMIT)
        near.push_back(error_events[i].cycle);
    if (near.size() < 3)
      return LATENCY_LIMIT;
    near.sort();
    for (int i = 0; i + 2 < near.size(); i++)
      if (near[i + 2] - near[i] < 12)
        return LATENCY_LIMIT + longint'(near.size());
    return LATENCY_LIMIT;
  endfunction

  // ---------------------------------------------------------------------------
  // Results

  function automatic int first_open(int pipe);
    for (int i = 0; i < inflight[pipe].size(); i++)
      if (!inflight[pipe][i].done)
        return i;
    return -1;
  endfunction

  function automatic void collect_results();
    int index;
    longint latency;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if ($isunknown(result_valid[pipe]))
        fail($sformatf("lookup%0d_result_valid is unknown", pipe));
      if (result_valid[pipe] !== 1'b1)
        continue;
      index = first_open(pipe);
      if (index < 0)
        fail($sformatf("lookup%0d_result_valid without an accepted lookup", pipe));
      if ($isunknown({result_hit[pipe], result_action[pipe], result_error[pipe]}))
        fail($sformatf("lookup%0d result fields are unknown", pipe));
      inflight[pipe][index].done = 1;
      inflight[pipe][index].hit = result_hit[pipe];
      inflight[pipe][index].action = result_action[pipe];
      inflight[pipe][index].error = result_error[pipe];
      inflight[pipe][index].returned = cycle;
      latency = cycle - inflight[pipe][index].accepted;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > latency_bound(inflight[pipe][index].accepted))
        fail($sformatf("pipe %0d lookup accepted at %0d took %0d cycles (bound %0d)",
                       pipe, inflight[pipe][index].accepted, latency, latency_bound(inflight[pipe][index].accepted)));
    end
  endfunction

  // Results are checked in acceptance order over both pipes, so that the floor
  // left by a lookup applies to every later one
  function automatic void drain_checks();
    int pipe;
    forever begin
      pipe = -1;
      if (inflight[0].size() != 0)
        pipe = 0;
      if (inflight[1].size() != 0 && (pipe < 0 || inflight[1][0].accepted < inflight[0][0].accepted))
        pipe = 1;
      if (pipe < 0 || !inflight[pipe][0].done)
        break;
      check_lookup(pipe, inflight[pipe].pop_front());
    end
  endfunction

  function automatic void flush_inflight();
    for (int pipe = 0; pipe < 2; pipe++)
      for (int i = inflight[pipe].size() - 1; i >= 0; i--)
        if (!inflight[pipe][i].done)
          inflight[pipe].delete(i);
    drain_checks();
  endfunction

  function automatic void watch_results();
    int index;
    if (reset_fall_cycle >= 0 && cycle <= reset_fall_cycle + RESET_DROP_WINDOW)
      return;
    for (int pipe = 0; pipe < 2; pipe++) begin
      index = first_open(pipe);
      if (index >= 0 && cycle - inflight[pipe][index].accepted > latency_bound(inflight[pipe][index].accepted))
        fail($sformatf("pipe %0d lookup of key %h accepted at %0d has no result", pipe,
                       inflight[pipe][index].key, inflight[pipe][index].accepted));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ready checks

  function automatic logic port_ready(int port);
    return port == 2 ? update_ready : lookup_ready[port];
  endfunction

  function automatic void check_ready();
    longint oldest;
    logic [2:0] sure_on;
    logic [2:0] sure_off;
    if (!outputs_armed)
      return;
    for (int port = 0; port < 3; port++)
      if ($isunknown(port_ready(port)))
        fail($sformatf("ready of port %0d is unknown", port));

    // In reset
    if (rst_n !== 1'b1) begin
      if (cycle >= reset_fall_cycle + RESET_DROP_WINDOW)
        for (int port = 0; port < 3; port++)
          if (port_ready(port) !== 1'b0)
            fail($sformatf("ready of port %0d is high %0d cycles after rst_n fell", port, cycle - reset_fall_cycle));
      return;
    end

    // Clearing the table after reset, maybe with ENABLE changing meanwhile
    if (core_starting) begin
      sure_on = enable_changing ? enable_core & enable_next : enable_core;
      sure_off = enable_changing ? ~enable_core & ~enable_next : ~enable_core;
      if (ready_seen == '0 && (port_ready(0) === 1'b1 || port_ready(1) === 1'b1 || port_ready(2) === 1'b1))
        check_array("when ready rose after reset");
      for (int port = 0; port < 3; port++) begin
        if (port_ready(port) === 1'b1 && !ready_seen[port]) begin
          if (sure_off[port])
            fail($sformatf("ready of disabled port %0d rose after reset", port));
          ready_seen[port] = 1;
          ready_rise_cycle[port] = cycle;
        end
      end
      if ((ready_seen & sure_on) == sure_on) begin
        core_starting = 0;
        core_ready_cycle = cycle;
      end
      else if (cycle > reset_release_cycle + READY_AFTER_RESET)
        fail($sformatf("ready not up %0d cycles after rst_n rose (seen %b, enabled %b)",
                       READY_AFTER_RESET, ready_seen, sure_on));
      return;
    end

    // Disabled ports
    if (!enable_changing)
      for (int port = 0; port < 3; port++)
        if (!enable_core[port] && port_ready(port) !== 1'b0)
          fail($sformatf("ready of disabled port %0d is high", port));

    if (update_ready === 1'b0)
      update_ready_fell = 1;

    if (!enable_changing && ((enable_core[0] && lookup_ready[0] !== 1'b1) || (enable_core[1] && lookup_ready[1] !== 1'b1)))
      stall_cycles++;

    // An idle update port takes requests
    if (!enable_changing && enable_core[2] && update_ready !== 1'b1 && cycle > last_update_cycle + 2 * VISIBLE_AFTER)
      fail($sformatf("update_ready is low with no update for %0d cycles", cycle - last_update_cycle));

    // Without parity errors a pipe stalls only for a forced update slot, which
    // needs an update that has waited 16 cycles, and forced slots are five apart
    if (!enable_changing && sram_fault_pkg::applied_faults == faults_at_reset &&
        ((enable_core[0] && lookup_ready[0] !== 1'b1) || (enable_core[1] && lookup_ready[1] !== 1'b1))) begin
      oldest = -1;
      foreach (update_history[i])
        if (update_history[i] >= cycle - 2 * VISIBLE_AFTER && cycle - update_history[i] > oldest)
          oldest = cycle - update_history[i];
      if (oldest < FORCED_AGE)
        fail($sformatf("lookup ready low without a parity error or an update waiting %0d cycles (oldest recent update %0d cycles)",
                       FORCED_AGE, oldest));
      if (cycle - last_stall_cycle < FORCED_SPACING)
        fail($sformatf("lookup ready low again %0d cycles after the last forced slot", cycle - last_stall_cycle));
      last_stall_cycle = cycle;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus

  function automatic key_t miss_key();
    int bucket;
    int bank;
    if (row_low == 0 && row_high == MODEL_ROWS - 1)
      return rng.key();
    bank = rng.below(MODEL_BANKS);
    bucket = bucket_at(bank, row_low + rng.below(row_high - row_low + 1));
    return rng.key_in(core_seed, bucket);
  endfunction

  // Random draws never sit in an if-else whose branches each assign one wide
  // value, nor inside an index, because Verilator 5.046 evaluates both sides
  function automatic key_t any_background_key();
    int index;
    index = rng.below(background_keys.size());
    return background_keys[index];
  endfunction

  function automatic key_t any_bank_key(int bank);
    int index;
    index = rng.below(bank_keys[bank].size());
    return bank_keys[bank][index];
  endfunction

  function automatic key_t bank_miss_key(int bank);
    int row;
    row = row_low + rng.below(row_high - row_low + 1);
    return rng.key_in(core_seed, bucket_at(bank, row));
  endfunction

  function automatic bit next_lookup(int pipe, output key_t key);
    bit hit;
    slot_t slot;
    key = '0;
    if (directed[pipe].size() != 0) begin
      slot = directed[pipe].pop_front();
      key = slot.key;
      return !slot.idle;
    end
    case (traffic[pipe])
      TRAFFIC_RANDOM: begin
        if (!rng.chance(duty_percent))
          return 0;
        hit = background_keys.size() != 0 && rng.chance(hit_percent);
        if (hit) begin
          key = any_background_key();
          return 1;
        end
        key = miss_key();
        return 1;
      end
      TRAFFIC_HOT: begin
        key = hot_key[pipe];
        return 1;
      end
      TRAFFIC_BANK: begin
        hit = bank_keys[shared_bank].size() != 0 && rng.chance(hit_percent);
        if (hit) begin
          key = any_bank_key(shared_bank);
          return 1;
        end
        key = bank_miss_key(shared_bank);
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  function automatic void accept_lookup(int pipe, key_t key, longint when);
    lookup_record_t record;
    logic [31:0] seeds [2];
    int count;
    last_lookup_cycle = when;
    if (pipe == 0 && burst_recording)
      burst_accepts.push_back(when);
    if (rst_n !== 1'b1) begin
      dropped_lookups++;
      return;
    end
    record.key = key;
    record.accepted = when;
    record.done = 0;
    record.hit = 0;
    record.action = '0;
    record.error = 0;
    record.returned = 0;
    inflight[pipe].push_back(record);
    accepted_lookups++;
    if (measuring)
      measure_lookups++;
    if (first_accept_cycle[pipe] < 0)
      first_accept_cycle[pipe] = when;
    count = lookup_seeds(when, seeds);
    for (int choice = 0; choice < count; choice++)
      note_error_event(bucket_of(seeds[choice], key), when);
  endfunction

  function automatic void drive_lookups();
    key_t key;
    if (traffic[0] == TRAFFIC_BANK || traffic[1] == TRAFFIC_BANK)
      shared_bank = rng.below(MODEL_BANKS);
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (lookup_taken[pipe]) begin
        lookup_valid[pipe] = 1'b0;
        lookup_taken[pipe] = 0;
      end
      if (lookup_valid[pipe] !== 1'b1) begin
        if (next_lookup(pipe, key)) begin
          lookup_valid[pipe] = 1'b1;
          lookup_key[pipe] = key;
          offered_at[pipe] = cycle + 1;
        end else begin
          lookup_valid[pipe] = 1'b0;
          lookup_key[pipe] = rng.key();
        end
      end
      if (lookup_valid[pipe] === 1'b1 && lookup_ready[pipe] === 1'b1 && outputs_armed) begin
        lookup_taken[pipe] = 1;
        if (cycle + 1 - offered_at[pipe] > max_wait[pipe])
          max_wait[pipe] = cycle + 1 - offered_at[pipe];
        accept_lookup(pipe, lookup_key[pipe], cycle + 1);
      end
    end
  endfunction

  function automatic update_t random_update();
    update_t update;
    key_t key;
    int choice;
    update.action = rng.action();
    update.way = 3'(rng.below(MODEL_WAYS));
    update.dest_way = 3'(rng.below(MODEL_WAYS));
    choice = rng.below(100);
    if (choice < 45 || background_keys.size() == 0) begin
      key = miss_key();
      update.op = OP_INSERT;
      update.key = key;
      background_keys.push_back(key);
      bank_keys[bank_of(bucket_of(core_seed, key))].push_back(key);
    end else begin
      update.key = any_background_key();
      if (choice < 65)
        update.op = OP_INSERT;
      else if (choice < 82)
        update.op = OP_CLEAR;
      else
        update.op = OP_MOVE;
    end
    if (rng.chance(ignored_percent)) begin
      case (rng.below(4))
        0: update.op = OP_RESERVED;
        1: update.way = 3'(4 + rng.below(4));
        2: begin
          update.op = OP_MOVE;
          update.dest_way = 3'(4 + rng.below(4));
        end
        default: begin
          update.op = OP_MOVE;
          update.dest_way = update.way;
        end
      endcase
    end
    return update;
  endfunction

  function automatic void accept_update(update_t update, longint when);
    int bucket;
    if (rst_n !== 1'b1)
      return;
    accepted_updates++;
    last_update_cycle = when;
    update_history.push_back(when);
    if (update_history.size() > 300)
      void'(update_history.pop_front());
    if (first_accept_cycle[2] < 0)
      first_accept_cycle[2] = when;
    void'(model.apply(update.op, update.key, update.action, update.way, update.dest_way,
                      update_seed(when), when, bucket));
    note_error_event(bucket, when);
  endfunction

  function automatic void drive_update();
    update_t update;
    if (update_every > 0 && !updates_paused && cycle % longint'(update_every) == 0 && update_queue.size() < 64)
      update_queue.push_back(random_update());
    if (update_taken) begin
      update_valid = 1'b0;
      update_taken = 0;
    end
    if (update_valid !== 1'b1) begin
      if (update_queue.size() != 0 && !updates_paused) begin
        update = update_queue.pop_front();
        update_valid = 1'b1;
        update_op = update.op;
        update_key = update.key;
        update_action = update.action;
        update_way = update.way;
        update_dest_way = update.dest_way;
      end else begin
        update_valid = 1'b0;
        update_key = rng.key();
        update_op = 2'(rng.below(4));
        update_action = rng.action();
        update_way = 3'(rng.below(8));
        update_dest_way = 3'(rng.below(8));
      end
    end
    if (update_valid === 1'b1 && update_ready === 1'b1 && outputs_armed) begin
      update_taken = 1;
      update.op = update_op;
      update.key = update_key;
      update.action = update_action;
      update.way = update_way;
      update.dest_way = update_dest_way;
      accept_update(update, cycle + 1);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Macro enables

  function automatic void check_macro_enables();
    string state;
    if (rst_n !== 1'b1 && reset_fall_cycle >= 0 && cycle >= reset_fall_cycle + RESET_DROP_WINDOW) begin
      state = "in reset";
      macro_reset_edges++;
    end else if (rst_n === 1'b1 && !core_starting && test_mode === 1'b0 && cycle > core_ready_cycle + MACRO_QUIET_AFTER &&
                 cycle > last_lookup_cycle + MACRO_QUIET_AFTER && cycle > last_update_cycle + MACRO_QUIET_AFTER) begin
      state = "while idle";
      macro_idle_edges++;
    end else begin
      return;
    end
    for (int bank = 0; bank < sram_fault_pkg::MACRO_BANKS; bank++)
      for (int way = 0; way < sram_fault_pkg::MACRO_WAYS; way++)
        if (sram_fault_pkg::macro_ce[bank][way] !== 1'b0 || sram_fault_pkg::macro_we[bank][way] !== 1'b0)
          fail($sformatf("macro of bank %0d way %0d enabled %s (ce %b, we %b)", bank, way, state,
                         sram_fault_pkg::macro_ce[bank][way], sram_fault_pkg::macro_we[bank][way]));
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock tick
  // The falling edge reads the outputs of the last rising edge and sets the
  // inputs for the next one, so neither side races the other.

  function automatic void core_tick();
    if (cycle - test_start_cycle > watchdog_cycles)
      fail($sformatf("watchdog: test still going after %0d cycles", watchdog_cycles));
    if (reset_fall_cycle >= 0 && cycle >= reset_fall_cycle + RESET_DROP_WINDOW && !outputs_armed)
      outputs_armed = 1;
    if (outputs_armed)
      collect_results();
    if (reset_fall_cycle >= 0 && cycle == reset_fall_cycle + RESET_DROP_WINDOW)
      flush_inflight();
    drain_checks();
    check_ready();
    check_macro_enables();
    if (measuring) begin
      measure_cycles++;
      if (lookup_ready[0] !== 1'b1 || lookup_ready[1] !== 1'b1)
        measure_ready_low++;
    end
    drive_lookups();
    drive_update();
    if (outputs_armed)
      watch_results();
  endfunction

  always @(negedge clk) begin
    core_tick();
    -> tick_done;
  end

  // ---------------------------------------------------------------------------
  // Ring tick

  function automatic logic [31:0] register_value(logic [6:0] address, output bit check);
    check = 1;
    case (address)
      7'h00: return ring_seed_reg;
      7'h01: return ring_enable_reg;
      7'h02, 7'h03: begin
        check = 0;
        return '0;
      end
      7'h04, 7'h05, 7'h06, 7'h07: return '0;
      default: begin
        check = 0;
        return '0;
      end
    endcase
  endfunction

  function automatic void start_frame(frame_t frame);
    ring_expect_t pending;
    bit check;
    logic [31:0] value;
    ring_current = frame;
    ring_position = 0;
    if (frame.dropped)
      return;
    pending.frame = frame;
    pending.in_start = ring_cycle + 1;
    pending.expected = frame.data;
    pending.check = 1;
    if (!frame.command[7]) begin
      value = register_value(frame.command[6:0], check);
      if (frame.command[6:0] <= 7'h07) begin
        pending.expected = value;
        pending.check = check;
      end
    end else begin
      case (frame.command[6:0])
        7'h00: ring_seed_reg = frame.data;
        7'h01: ring_enable_reg = frame.data;
        default: ;
      endcase
    end
    ring_expect.push_back(pending);
  endfunction

  function automatic void finish_output_frame();
    ring_expect_t pending;
    logic [31:0] data;
    if (ring_out_count != 5)
      fail($sformatf("ring_out frame of %0d bytes", ring_out_count));
    if (ring_expect.size() == 0)
      fail("frame on ring_out that was never sent");
    pending = ring_expect.pop_front();
    data = {ring_out_bytes[4], ring_out_bytes[3], ring_out_bytes[2], ring_out_bytes[1]};
    if (ring_out_bytes[0] !== pending.frame.command)
      fail($sformatf("ring_out command %h, sent %h", ring_out_bytes[0], pending.frame.command));
    if (ring_delay < 0)
      ring_delay = ring_out_start - pending.in_start;
    else if (ring_out_start - pending.in_start != ring_delay)
      fail($sformatf("ring delay changed from %0d to %0d ring cycles", ring_delay, ring_out_start - pending.in_start));
    if (pending.check && data !== pending.expected)
      fail($sformatf("ring frame %h: data %h, expected %h", pending.frame.command, data, pending.expected));
    ring_result[pending.frame.id] = data;
    ring_done_cycle[pending.frame.id] = cycle;
  endfunction

  function automatic void ring_tick();
    // Output stream
    if (ring_armed) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      if (ring_out_valid === 1'b1) begin
        if (ring_in_reset && ring_cycle > ring_fall_edge + 4)
          fail("ring_out_valid high during ring reset");
        if (ring_out_count == 0)
          ring_out_start = ring_cycle;
        if (ring_out_count >= 5)
          fail("more than five consecutive valid bytes on ring_out");
        ring_out_bytes[ring_out_count] = ring_out_data;
        ring_out_count++;
      end else if (ring_out_count != 0) begin
        finish_output_frame();
        ring_out_count = 0;
      end
    end

    // Input stream
    ring_in_valid = 1'b0;
    if (ring_draw_skip)
      ring_draw_skip = 0;
    else
      ring_in_data = 8'(rng.next());
    if (ring_position < 0) begin
      if (ring_gap > 0)
        ring_gap--;
      else if (ring_todo.size() != 0 &&
               (ring_todo[0].dropped ? ring_in_reset : (!ring_in_reset && ring_cycle + 1 >= ring_release_edge + 3)))
        start_frame(ring_todo.pop_front());
    end
    if (ring_position >= 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_position == 0 ? ring_current.command : ring_current.data[8 * (ring_position - 1) +: 8];
      ring_position++;
      if (ring_position == 5) begin
        ring_position = -1;
        ring_gap = ring_idle_between;
      end
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_tick();
    -> ring_tick_done;
  end

  // ---------------------------------------------------------------------------
  // Test helpers

  task automatic step(longint count = 1);
    for (longint i = 0; i < count; i++)
      @(tick_done);
  endtask

  task automatic wait_until(longint when);
    while (cycle < when)
      @(tick_done);
  endtask

  task automatic wait_lookups();
    while (directed[0].size() != 0 || directed[1].size() != 0 || inflight[0].size() != 0 ||
           inflight[1].size() != 0 || lookup_valid[0] === 1'b1 || lookup_valid[1] === 1'b1)
      @(tick_done);
  endtask

  task automatic wait_updates();
    while (update_queue.size() != 0 || update_valid === 1'b1)
      @(tick_done);
  endtask

  // Every accepted update is visible after this
  task automatic settle();
    wait_updates();
    wait_until(last_update_cycle + VISIBLE_AFTER + 2);
  endtask

  task automatic stop_traffic();
    traffic[0] = TRAFFIC_IDLE;
    traffic[1] = TRAFFIC_IDLE;
    update_every = 0;
    wait_lookups();
    wait_updates();
  endtask

  task automatic quiet(longint cycles = 200);
    stop_traffic();
    settle();
    step(cycles);
  endtask

  function automatic void push_update(logic [1:0] op, key_t key, action_t action, int way, int dest_way = 0);
    update_t update;
    update.op = op;
    update.key = key;
    update.action = action;
    update.way = 3'(way);
    update.dest_way = 3'(dest_way);
    update_queue.push_back(update);
  endfunction

  function automatic void insert(key_t key, action_t action, int way);
    push_update(OP_INSERT, key, action, way);
  endfunction

  function automatic key_t key_at(int bank, int row);
    return rng.key_in(core_seed, bucket_at(bank, row));
  endfunction

  // Bucket fill
  function automatic void fill_bucket(int bank, int row, output key_t keys [4]);
    for (int way = 0; way < MODEL_WAYS; way++) begin
      keys[way] = key_at(bank, row);
      insert(keys[way], rng.action(), way);
    end
  endfunction

  function automatic void remember(key_t key);
    background_keys.push_back(key);
    bank_keys[bank_of(bucket_of(core_seed, key))].push_back(key);
  endfunction

  function automatic void prefill(int count);
    key_t key;
    int way;
    for (int i = 0; i < count; i++) begin
      key = miss_key();
      remember(key);
      way = rng.below(MODEL_WAYS);
      insert(key, rng.action(), way);
    end
  endfunction

  function automatic void offer(int pipe, key_t key);
    slot_t slot;
    slot.idle = 0;
    slot.key = key;
    directed[pipe].push_back(slot);
  endfunction

  function automatic void skip(int pipe);
    slot_t slot;
    slot.idle = 1;
    slot.key = '0;
    directed[pipe].push_back(slot);
  endfunction

  function automatic void lookup_pair(key_t key0, key_t key1);
    offer(0, key0);
    offer(1, key1);
  endfunction

  // The other pipe reads another bank, so that this lookup is a direct read
  function automatic void lookup_alone(int pipe, key_t key);
    int bank;
    int row;
    key_t partner;
    bank = (bank_of(bucket_of(core_seed, key)) + 1 + rng.below(MODEL_BANKS - 1)) % MODEL_BANKS;
    row = 128 + rng.below(128);
    partner = rng.key_in(core_seed, bucket_at(bank, row));
    if (pipe == 0)
      lookup_pair(key, partner);
    else
      lookup_pair(partner, key);
  endfunction

  // Pipe 0 takes the bank, so pipe 1 is rebuilt from the other banks and the parity bank
  function automatic void lookup_rebuilt(key_t key);
    int bucket;
    int other_row;
    bucket = bucket_of(core_seed, key);
    other_row = 128 + rng.below(128);
    if (other_row == row_of(bucket))
      other_row = other_row == 255 ? 128 : other_row + 1;
    lookup_pair(rng.key_in(core_seed, bucket_at(bank_of(bucket), other_row)), key);
  endfunction

  function automatic void expect_direct_errors(int low, int high);
    direct_errors_min += longint'(low);
    direct_errors_max += longint'(high);
  endfunction

  function automatic void inject(int bank, int way, int row, int bit_index);
    logic [127:0] mask;
    mask = '0;
    mask[bit_index] = 1'b1;
    sram_fault_pkg::inject(bank, way, row, mask);
  endfunction

  function automatic void allow_fault(int bank, int way, int row, int bit_index);
    allowance_t allowance;
    allowance.bank = bank;
    allowance.way = way;
    allowance.row = row;
    allowance.mask = '0;
    allowance.mask[bit_index] = 1'b1;
    fault_allowances.push_back(allowance);
  endfunction

  function automatic void poison(int bank, int row);
    poisoned[bucket_at(bank, row)] = 1;
    poisoned_from[bucket_at(bank, row)] = cycle + 1;
  endfunction

  function automatic bit allowed_word(int bank, int way, int row, logic [127:0] word, logic [127:0] expected);
    if (word === expected)
      return 1;
    foreach (fault_allowances[i])
      if (fault_allowances[i].bank == bank && fault_allowances[i].way == way && fault_allowances[i].row == row &&
          word === (expected ^ fault_allowances[i].mask))
        return 1;
    return 0;
  endfunction

  // Array check
  function automatic void check_array(string where);
    int mismatches;
    logic [127:0] expected;
    logic [127:0] parity;
    logic [127:0] word;
    mismatches = 0;
    for (int row = 0; row < MODEL_ROWS; row++) begin
      for (int way = 0; way < MODEL_WAYS; way++) begin
        parity = '0;
        for (int bank = 0; bank < MODEL_BANKS; bank++) begin
          expected = model.entry(bucket_at(bank, row), way);
          parity ^= expected;
          word = sram_fault_pkg::image[bank][way][row];
          if (!allowed_word(bank, way, row, word, expected)) begin
            if (mismatches < 4)
              $display("array %s: bank %0d way %0d row 0x%02h holds %h, model %h", where, bank, way, row, word, expected);
            mismatches++;
          end
        end
        word = sram_fault_pkg::image[sram_fault_pkg::PARITY_BANK][way][row];
        if (!allowed_word(sram_fault_pkg::PARITY_BANK, way, row, word, parity)) begin
          if (mismatches < 4)
            $display("array %s: parity way %0d row 0x%02h holds %h, XOR of the model %h", where, way, row, word, parity);
          mismatches++;
        end
      end
    end
    if (mismatches != 0)
      fail($sformatf("array %s: %0d words differ from the model", where, mismatches));
  endfunction

  // ---------------------------------------------------------------------------
  // Ring helpers

  task automatic ring_transfer(logic [7:0] command, logic [31:0] data, output logic [31:0] result);
    frame_t frame;
    longint deadline;
    frame.command = command;
    frame.data = data;
    frame.id = ring_next_id++;
    frame.dropped = 0;
    ring_todo.push_back(frame);
    deadline = ring_cycle + 200;
    while (!ring_result.exists(frame.id)) begin
      @(ring_tick_done);
      if (ring_cycle > deadline)
        fail($sformatf("ring frame %h never came out of ring_out", command));
    end
    result = ring_result[frame.id];
  endtask

  task automatic ring_write(logic [6:0] address, logic [31:0] data, output longint out_cycle);
    logic [31:0] result;
    int id;
    id = ring_next_id;
    ring_transfer({1'b1, address}, data, result);
    out_cycle = ring_done_cycle[id];
  endtask

  task automatic ring_read(logic [6:0] address, output logic [31:0] data);
    ring_transfer({1'b0, address}, 32'(rng.next()), data);
  endtask

  task automatic expect_register(logic [6:0] address, logic [31:0] value);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== value)
      fail($sformatf("register 0x%02h reads %h, expected %h", address, data, value));
  endtask

  // Lookups from now until 200 cycles after the frame may use either seed, and
  // updates wait until the core has surely taken the new one
  task automatic change_seed(logic [31:0] value);
    seed_change_t change;
    longint out_cycle;
    int saved_rate;
    saved_rate = update_every;
    update_every = 0;
    wait_updates();
    updates_paused = 1;
    wait_until(last_update_cycle + VISIBLE_AFTER + 2);
    change.start = cycle;
    change.stop = longint'(1) << 60;
    change.updates_from = longint'(1) << 60;
    change.old_seed = core_seed;
    change.new_seed = value;
    seed_changes.push_back(change);
    step(REGISTER_DELAY + 10);
    ring_write(REG_SEED, value, out_cycle);
    seed_changes[seed_changes.size() - 1].stop = out_cycle + 2 * REGISTER_DELAY;
    seed_changes[seed_changes.size() - 1].updates_from = out_cycle + REGISTER_DELAY + 1;
    wait_until(out_cycle + REGISTER_DELAY + 1);
    core_seed = value;
    updates_paused = 0;
    update_every = saved_rate;
  endtask

  task automatic change_enable(logic [2:0] value);
    longint out_cycle;
    enable_next = value;
    enable_changing = 1;
    ring_write(REG_ENABLE, 32'(value), out_cycle);
    wait_until(out_cycle + REGISTER_DELAY + 1);
    enable_core = value;
    step(2);
    enable_changing = 0;
  endtask

  task automatic check_counters(string where);
    logic [31:0] direct;
    logic [31:0] rebuild;
    step(REGISTER_DELAY + 10);
    ring_read(REG_DIRECT_ERRORS, direct);
    ring_read(REG_REBUILD_FAILURES, rebuild);
    if (rebuild !== 32'(error_results))
      fail($sformatf("%s: REBUILD_FAILURES reads %0d, %0d error results were seen", where, rebuild, error_results));
    if (longint'(direct) < direct_errors_min || longint'(direct) > direct_errors_max)
      fail($sformatf("%s: DIRECT_ERRORS reads %0d, expected %0d to %0d", where, direct, direct_errors_min, direct_errors_max));
    $display("counters %s: DIRECT_ERRORS %0d, REBUILD_FAILURES %0d", where, direct, rebuild);
  endtask

  // The rise is also added to the run's expected range, so check_counters agrees
  task automatic expect_direct_rise(logic [31:0] previous, int low, int high, string what, output logic [31:0] current);
    longint rise;
    step(REGISTER_DELAY + 10);
    ring_read(REG_DIRECT_ERRORS, current);
    rise = longint'(current) - longint'(previous);
    if (rise < longint'(low) || rise > longint'(high))
      fail($sformatf("%s: DIRECT_ERRORS rose by %0d, expected %0d to %0d", what, rise, low, high));
    expect_direct_errors(low, high);
    $display("counters %s: DIRECT_ERRORS rose by %0d", what, rise);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // The pin moves a quarter cycle after an edge, before the tick that decides
  // what the next edge accepts
  task automatic core_reset_assert();
    #(period_ns * 0.75ns);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
  endtask

  task automatic core_reset_release();
    #(period_ns * 0.75ns);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    model.clear(cycle);
    clear_floors();
    seed_changes.delete();
    epoch_seed = ring_seed_reg;
    core_seed = ring_seed_reg;
    enable_core = ring_enable_reg[2:0];
    core_starting = 1;
    ready_seen = '0;
    for (int port = 0; port < 3; port++) begin
      ready_rise_cycle[port] = -1;
      first_accept_cycle[port] = -1;
    end
    error_results = 0;
    faults_at_reset = sram_fault_pkg::applied_faults;
    direct_errors_min = 0;
    direct_errors_max = 0;
    fault_allowances.delete();
    error_events.delete();
    update_history.delete();
  endtask

  task automatic wait_ready();
    while (core_starting)
      @(tick_done);
  endtask

  task automatic core_reset(int hold);
    @(tick_done);
    core_reset_assert();
    step(longint'(hold));
    core_reset_release();
    wait_ready();
  endtask

  task automatic ring_reset_assert();
    @(ring_tick_done);
    #(ring_period() * 0.25);
    ring_rst_n = 1'b0;
    ring_in_reset = 1;
    ring_fall_edge = ring_cycle;
    ring_seed_reg = RESET_SEED;
    ring_enable_reg = 32'h7;
    ring_expect.delete();
    ring_out_count = 0;
  endtask

  task automatic ring_reset_release();
    @(ring_tick_done);
    #(ring_period() * 0.25);
    ring_rst_n = 1'b1;
    ring_in_reset = 0;
    ring_release_edge = ring_cycle;
  endtask

  function automatic realtime ring_period();
    return 10.0ns;
  endfunction

  task automatic ring_idle();
    while (ring_todo.size() != 0 || ring_expect.size() != 0 || ring_position >= 0)
      @(ring_tick_done);
    repeat (2) @(ring_tick_done);
  endtask

  // Power-on
  task automatic power_on();
    sram_fault_pkg::power_up_garbage = (test_name == "power_up");
    for (int port = 0; port < 3; port++) begin
      ready_rise_cycle[port] = -1;
      first_accept_cycle[port] = -1;
    end
    model = new();
    clear_floors();
    reset_fall_cycle = 0;
    fork
      forever #(period_ns * 0.5ns) clk = ~clk;
      begin
        #(2.3ns);
        forever #(ring_period() * 0.5) ring_clk = ~ring_clk;
      end
    join_none

    // Half-nanosecond edges need a time precision of 1 ps
    #(0.25ns);
    if ($realtime != 0.25ns)
      fail("time precision is coarser than 1 ps: compile with --timescale 1ns/1ps");
    step(2);
    if (sram_fault_pkg::duplicate_paths != "")
      fail($sformatf("two SRAM models took the same bank and way:%s", sram_fault_pkg::duplicate_paths));
    if (sram_fault_pkg::macro_count != sram_fault_pkg::MACRO_BANKS * sram_fault_pkg::MACRO_WAYS) begin
      for (int bank = 0; bank < sram_fault_pkg::MACRO_BANKS; bank++)
        for (int way = 0; way < sram_fault_pkg::MACRO_WAYS; way++)
          if (!sram_fault_pkg::macro_found[bank][way])
            $display("no SRAM model found its place as bank %0d way %0d", bank, way);
      fail($sformatf("%0d SRAM macros placed themselves in the bank group, expected 36", sram_fault_pkg::macro_count));
    end

    step(20);
    ring_reset_release();
    ring_armed = 1;
    @(tick_done);
    core_reset_release();
    wait_ready();
  endtask

  task automatic finish_test();
    stop_traffic();
    ring_idle();
    $display("lookups accepted %0d, dropped in reset %0d, checked %0d, hits %0d, errors %0d, latency max %0d",
             accepted_lookups, dropped_lookups, checked_lookups, hit_results, error_results, latency_max);
    $display("updates accepted %0d, since the last reset applied %0d and ignored %0d",
             accepted_updates, model.updates_applied, model.updates_ignored);
    if (inflight[0].size() != 0 || inflight[1].size() != 0)
      fail("lookups left without results");
    $display("macro enables checked at %0d edges in reset and %0d while idle", macro_reset_edges, macro_idle_edges);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Settings and counts of one test back at their power-on values
  function automatic void clear_test_state();
    traffic = '{TRAFFIC_IDLE, TRAFFIC_IDLE};
    hit_percent = 70;
    duty_percent = 100;
    row_low = 0;
    row_high = MODEL_ROWS - 1;
    shared_bank = 0;
    offered_at = '{0, 0};
    max_wait = '{0, 0};
    background_keys.delete();
    for (int bank = 0; bank < MODEL_BANKS; bank++)
      bank_keys[bank].delete();
    update_queue.delete();
    update_every = 0;
    ignored_percent = 0;
    updates_paused = 0;
    burst_accepts.delete();
    burst_recording = 0;
    last_stall_cycle = -1000;
    stall_cycles = 0;
    update_ready_fell = 0;
    ring_idle_between = 1;
    accepted_lookups = 0;
    dropped_lookups = 0;
    checked_lookups = 0;
    hit_results = 0;
    latency_max = 0;
    measuring = 0;
    accepted_updates = 0;
    macro_reset_edges = 0;
    macro_idle_edges = 0;
  endfunction

  // A test after the first of a run starts from both resets, released as at
  // power-on. Its random source is renewed on a cycle that is a multiple of 80,
  // where the ring clock and the update rates stand as they did at time 0, and
  // the first ring edge after that draws nothing, because power-on has no ring
  // edge there. The test then does cycle for cycle what it does in a run alone.
  localparam longint RESTART_ALIGN = 80;

  task automatic restart(string name, int seed);
    if (name == "power_up")
      fail("power_up needs random SRAM contents at power-on, so it must be the first test of its run");
    clear_test_state();
    @(tick_done);
    core_reset_assert();
    ring_reset_assert();
    do
      @(tick_done);
    while (cycle % RESTART_ALIGN != 0);

    test_name = name;
    run_seed = seed;
    rng = new(64'(run_seed) * 64'h1000_0001 + 64'(test_name.len()));
    ring_draw_skip = 1;
    test_start_cycle = cycle;
    $display("bank_group_tb: test %s, seed %0d, from cycle %0d", test_name, run_seed, test_start_cycle);

    // Release as power_on does
    #(0.25ns);
    step(22);
    ring_reset_release();
    @(tick_done);
    core_reset_release();
    wait_ready();
  endtask

  function automatic void split_list(string text, output string items [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  function automatic void phase(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  task automatic measure(longint cycles);
    measure_lookups = 0;
    measure_cycles = 0;
    measure_ready_low = 0;
    measuring = 1;
    step(cycles);
    measuring = 0;
  endtask

  function automatic real measured_rate();
    return measure_cycles == 0 ? 0.0 : real'(measure_lookups) / real'(measure_cycles);
  endfunction

  function automatic void print_figures();
    $display("FIGURE lookup_rate %0.3f", measured_rate());
    $display("FIGURE lookup_latency_max %0d", latency_max);
  endfunction

  task automatic wait_directed();
    while (directed[0].size() != 0 || directed[1].size() != 0)
      @(tick_done);
    step(LATENCY_LIMIT + 4);
  endtask

  // A word read directly with a parity error is written back by the replay
  task automatic expect_repaired(int bank, int way, int row);
    longint deadline;
    deadline = cycle + 300;
    while (sram_fault_pkg::image[bank][way][row] !== model.entry(bucket_at(bank, row), way)) begin
      if (cycle > deadline)
        fail($sformatf("bank %0d way %0d row 0x%02h not repaired 300 cycles after its lookup", bank, way, row));
      @(tick_done);
    end
  endtask

  function automatic void fill_row(int row, int way, output key_t keys [8]);
    for (int bank = 0; bank < MODEL_BANKS; bank++) begin
      keys[bank] = key_at(bank, row);
      insert(keys[bank], rng.action(), way);
    end
  endfunction

  function automatic int ring_post(logic [7:0] command, logic [31:0] data);
    frame_t frame;
    frame.command = command;
    frame.data = data;
    frame.id = ring_next_id++;
    frame.dropped = 0;
    ring_todo.push_back(frame);
    return frame.id;
  endfunction

  task automatic ring_wait(int id, output logic [31:0] result);
    longint deadline;
    deadline = ring_cycle + 400;
    while (!ring_result.exists(id)) begin
      @(ring_tick_done);
      if (ring_cycle > deadline)
        fail($sformatf("ring frame %0d never came out of ring_out", id));
    end
    result = ring_result[id];
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload

  task automatic run_workload();
    watchdog_cycles = 9000;
    prefill(640);
    wait_updates();
    hit_percent = 75;
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    update_every = 16;
    step(200);
    measure(2000);
    $display("workload: %0d lookups in %0d cycles, ready low in %0d cycles", measure_lookups, measure_cycles, measure_ready_low);
    if (measured_rate() < 1.9)
      fail($sformatf("lookup rate %0.3f with one update every 16 cycles, below 1.9", measured_rate()));
    quiet();
    check_array("after the workload");
    check_counters("after the workload");
    print_figures();
  endtask

  // Two lookups every cycle
  task automatic run_full_rate();
    watchdog_cycles = 5000;
    prefill(300);
    settle();
    hit_percent = 60;
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    step(40);
    measure(1500);
    if (measure_lookups != 2 * measure_cycles || measure_ready_low != 0)
      fail($sformatf("%0d lookups in %0d cycles with ready low in %0d, expected two every cycle",
                     measure_lookups, measure_cycles, measure_ready_low));
    quiet(50);
    check_counters("after full rate");
    print_figures();
  endtask

  // ---------------------------------------------------------------------------
  // Where requests meet

  task automatic run_conflicts();
    key_t keys [4];
    key_t shared [16][4];
    key_t forward [12][4];
    key_t row_keys [8];
    key_t first;
    key_t second;
    key_t third;
    int bank;
    int row;
    int way;
    int id;
    longint deadline;
    key_t duplicates [6];
    int dup_low [6];
    int dup_count;
    key_t twins [8];
    action_t twin_actions [8];
    watchdog_cycles = 24000;
    prefill(512);
    settle();

    phase("bank conflicts");
    hit_percent = 60;
    traffic[0] = TRAFFIC_BANK;
    traffic[1] = TRAFFIC_BANK;
    step(20);
    measure(400);
    if (measure_lookups != 2 * measure_cycles || measure_ready_low != 0)
      fail($sformatf("bank conflicts: %0d lookups in %0d cycles, ready low in %0d", measure_lookups, measure_cycles, measure_ready_low));
    stop_traffic();

    phase("same-bucket lookups");
    for (int i = 0; i < 16; i++)
      fill_bucket(i % 8, 20 + i, shared[i]);
    settle();
    for (int i = 0; i < 240; i++) begin
      way = rng.below(4);
      first = shared[i % 16][way];
      case (i % 3)
        0: second = first;
        1: begin
          way = rng.below(4);
          second = shared[i % 16][way];
        end
        default: second = rng.key_in(core_seed, bucket_at(i % 8, 20 + i % 16));
      endcase
      lookup_pair(first, second);
    end
    measure(120);
    if (measure_ready_low != 0)
      fail($sformatf("same-bucket lookups: ready low in %0d cycles", measure_ready_low));
    wait_lookups();

    phase("pending-write forwarding");
    for (int i = 0; i < 12; i++)
      fill_bucket(i % 8, 40 + i, forward[i]);
    settle();
    for (int i = 0; i < 12; i++) begin
      bank = i % 8;
      row = 40 + i;
      way = i % 4;
      first = key_at(bank, row);
      case (i % 4)
        0: begin
          insert(first, rng.action(), way);
          hot_key[0] = first;
          hot_key[1] = forward[i][(way + 1) % 4];
        end
        1: begin
          push_update(OP_CLEAR, forward[i][way], '0, way);
          hot_key[0] = forward[i][way];
          hot_key[1] = forward[i][(way + 3) % 4];
        end
        2: begin
          push_update(OP_MOVE, forward[i][way], '0, way, (way + 2) % 4);
          hot_key[0] = forward[i][way];
          hot_key[1] = forward[i][(way + 2) % 4];
        end
        default: begin
          insert(forward[i][way], rng.action(), way);
          hot_key[0] = forward[i][way];
          hot_key[1] = forward[i][way];
        end
      endcase
      traffic[0] = TRAFFIC_HOT;
      traffic[1] = TRAFFIC_HOT;
      step(VISIBLE_AFTER + 16);
      stop_traffic();
    end

    // Pipe 1 alternates between direct reads and rebuilds of the bucket
    // while its update waits, so the two paths must agree on when it shows
    phase("forwarding to rebuilt lookups");
    for (int i = 0; i < 8; i++) begin
      bank = (i + 3) % 8;
      first = key_at(bank, 56 + i);
      second = key_at(bank, 200 + i);
      insert(first, rng.action(), i % 4);
      for (int slot = 0; slot < 40; slot++) begin
        if (slot % 2 == 0)
          offer(0, second);
        else
          skip(0);
        offer(1, first);
      end
      wait_lookups();
      step(VISIBLE_AFTER);
      lookup_rebuilt(first);
      lookup_alone(1, first);
      wait_lookups();
    end

    phase("two banks, same row and way");
    fill_row(90, 2, row_keys);
    settle();
    first = key_at(3, 90);
    second = key_at(6, 90);
    insert(first, rng.action(), 2);
    insert(second, rng.action(), 2);
    for (int i = 0; i < 40; i++)
      lookup_rebuilt((i % 2) != 0 ? first : second);
    wait_lookups();

    // Rebuilds during the writes
    insert(row_keys[1], rng.action(), 2);
    insert(row_keys[5], rng.action(), 2);
    for (int i = 0; i < 40; i++)
      lookup_rebuilt(row_keys[(2 * i) % MODEL_BANKS]);
    wait_lookups();
    settle();
    row_keys[3] = first;
    row_keys[6] = second;
    for (int i = 0; i < MODEL_BANKS; i++)
      lookup_rebuilt(row_keys[i]);
    for (int i = 0; i < MODEL_BANKS; i++)
      lookup_alone(i % 2, row_keys[i]);
    wait_lookups();

    phase("same row, other ways");
    fill_row(91, 1, row_keys);
    fill_bucket(4, 92, keys);
    settle();
    first = key_at(2, 91);
    second = key_at(5, 91);
    insert(first, rng.action(), 3);
    insert(second, rng.action(), 1);
    third = key_at(4, 92);
    insert(third, rng.action(), 0);
    insert(keys[1], rng.action(), 1);
    for (int i = 0; i < 30; i++) begin
      lookup_rebuilt((i % 2) != 0 ? first : second);
      lookup_rebuilt(keys[i % 4]);
    end
    wait_lookups();
    settle();
    for (int i = 0; i < MODEL_BANKS; i++)
      lookup_rebuilt(row_keys[i]);
    lookup_rebuilt(first);
    lookup_rebuilt(second);
    for (int i = 0; i < MODEL_WAYS; i++)
      lookup_rebuilt(keys[i]);
    wait_lookups();

    phase("three updates to one bucket");
    first = key_at(7, 93);
    second = key_at(7, 93);
    insert(first, rng.action(), 0);
    push_update(OP_MOVE, first, '0, 0, 2);
    insert(second, rng.action(), 0);
    for (int i = 0; i < 20; i++)
      lookup_pair(first, second);
    wait_lookups();
    settle();
    lookup_rebuilt(first);
    lookup_rebuilt(second);
    lookup_pair(first, second);
    wait_lookups();

    phase("moves and ignored updates");
    first = key_at(1, 100);
    second = key_at(1, 100);
    for (int i = 0; i < 16; i++) begin
      case (i)
        0: insert(first, 20'h11111, 0);
        1: push_update(OP_MOVE, first, '0, 0, 2);
        2: push_update(OP_MOVE, first, '0, 2, 2);
        3: push_update(OP_MOVE, first, '0, 2, 4);
        4: push_update(OP_MOVE, first, '0, 5, 1);
        5: push_update(OP_RESERVED, second, 20'h33333, 2);
        6: insert(second, 20'h44444, 4);
        7: push_update(OP_CLEAR, first, '0, 7);
        8: begin
          insert(first, 20'h55555, 3);
          insert(first, 20'h66666, 1);
        end
        9: push_update(OP_CLEAR, first, '0, 1);
        10: push_update(OP_MOVE, first, '0, 3, 0);
        11: push_update(OP_MOVE, first, '0, 1, 0);
        12: begin
          insert(second, 20'h77777, 1);
          push_update(OP_MOVE, second, '0, 1, 2);
        end
        13: push_update(OP_MOVE, second, '0, 2, 6);
        14: push_update(OP_CLEAR, second, '0, 2);
        default: insert(second, 20'h88888, 3);
      endcase
      lookup_pair(first, second);
      step(3);
      lookup_pair(second, first);
      step(20);
      lookup_rebuilt(first);
      settle();
      lookup_pair(first, second);
      lookup_rebuilt(second);
      wait_lookups();
    end

    phase("lowest matching way");
    dup_count = 0;
    for (int low = 0; low < MODEL_WAYS; low++) begin
      for (int high = low + 1; high < MODEL_WAYS; high++) begin
        first = key_at(dup_count % 8, 110 + dup_count);
        duplicates[dup_count] = first;
        dup_low[dup_count] = low;
        insert(first, rng.action(), high);
        insert(first, rng.action(), low);
        lookup_pair(first, first);
        dup_count++;
      end
    end
    wait_lookups();
    settle();
    for (int i = 0; i < dup_count; i++) begin
      lookup_rebuilt(duplicates[i]);
      lookup_alone(i % 2, duplicates[i]);
      push_update(OP_CLEAR, duplicates[i], '0, dup_low[i]);
    end
    wait_lookups();
    settle();
    for (int i = 0; i < dup_count; i++)
      lookup_rebuilt(duplicates[i]);
    wait_lookups();

    // Once a lookup has seen the buffered entry at the lower way, a direct read
    // that hits the higher way in the array must not bring the old action back
    phase("lowest way across the pending buffer");
    dup_count = 0;
    for (int low = 0; low < MODEL_WAYS; low++) begin
      for (int high = low + 1; high < MODEL_WAYS; high++) begin
        for (bank = 0; bank < MODEL_BANKS; bank++) begin
          twins[bank] = key_at(bank, 120 + dup_count);
          twin_actions[bank] = rng.action();
          insert(twins[bank], twin_actions[bank], high);
        end
        settle();
        for (bank = 0; bank < MODEL_BANKS; bank++) begin
          insert(twins[bank], ~twin_actions[bank], low);
          wait_updates();
          for (int i = 0; i < 12; i++) begin
            lookup_rebuilt(twins[bank]);
            lookup_pair(twins[bank], twins[bank]);
            lookup_alone(1, twins[bank]);
          end
          wait_lookups();
        end
        dup_count++;
      end
    end

    phase("duplicates in the pending buffer");
    hot_key[0] = key_at(3, 160);
    hot_key[1] = key_at(3, 161);
    traffic[0] = TRAFFIC_HOT;
    traffic[1] = TRAFFIC_HOT;
    for (int i = 0; i < 4; i++) begin
      first = key_at(3, 170 + i);
      insert(first, rng.action(), 3 - i);
      insert(first, rng.action(), i);
      insert(first, rng.action(), (i + 2) % 4);
      duplicates[i] = first;
    end
    for (int i = 0; i < 60; i++) begin
      offer(i % 2, duplicates[i % 4]);
      step(3);
    end
    settle();
    for (int i = 0; i < 4; i++)
      offer(i % 2, duplicates[i]);
    wait_directed();
    stop_traffic();

    phase("full update queue");
    hot_key[0] = key_at(2, 150);
    hot_key[1] = key_at(2, 151);
    traffic[0] = TRAFFIC_HOT;
    traffic[1] = TRAFFIC_HOT;
    step(5);
    update_ready_fell = 0;
    for (int i = 0; i < 40; i++) begin
      first = miss_key();
      remember(first);
      way = rng.below(MODEL_WAYS);
      insert(first, rng.action(), way);
    end
    deadline = cycle + 200;
    while (!update_ready_fell) begin
      if (cycle > deadline)
        fail("update_ready never fell with 40 updates offered against two busy pipes");
      step();
    end
    step(150);
    traffic[0] = TRAFFIC_IDLE;
    traffic[1] = TRAFFIC_IDLE;
    deadline = cycle + 400;
    while (update_queue.size() != 0 || update_valid === 1'b1) begin
      if (cycle > deadline)
        fail("update queue did not drain after the pipes went idle");
      step();
    end
    settle();
    for (int i = background_keys.size() - 40; i < background_keys.size(); i += 2)
      lookup_pair(background_keys[i], background_keys[i + 1]);
    wait_lookups();

    quiet();
    check_array("after the conflict cases");
    check_counters("after the conflict cases");
  endtask

  // ---------------------------------------------------------------------------
  // Parity errors

  // Direct-read flip
  task automatic direct_flip(int bank, int way, int row, int bit_index, int pipe, key_t key);
    longint stalls;
    int saved_duty;
    saved_duty = duty_percent;
    duty_percent = 100;
    inject(bank, way, row, bit_index);
    step(2);
    stalls = stall_cycles;
    lookup_alone(pipe, key);
    expect_direct_errors(1, 1);
    wait_directed();
    step(STALL_WINDOW);
    expect_stalls(stalls, 1, "one direct parity error");
    duty_percent = saved_duty;
    expect_repaired(bank, way, row);
  endtask

  task automatic expect_stalls(longint since, longint count, string what);
    if (stall_cycles - since != count)
      fail($sformatf("%s: lookups stalled %0d cycles, expected %0d", what, stall_cycles - since, count));
  endtask

  task automatic run_parity();
    key_t bucket_a [4];
    key_t bucket_b [4];
    key_t bucket_c [4];
    key_t bucket_d [4];
    key_t row_keys [8];
    key_t pair_keys [4][4];
    key_t parity_rows [6][8];
    key_t fresh;
    key_t miss;
    key_t twin_keys [8][2];
    key_t burst_keys [6][4];
    key_t busy_a [4];
    key_t busy_b [4];
    key_t upper_keys [8];
    int row;
    action_t twin_action;
    longint stalls;
    watchdog_cycles = 24000;
    row_low = 128;
    row_high = 255;
    prefill(300);
    settle();
    hit_percent = 70;
    duty_percent = 50;
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;

    phase("flips under direct reads");
    fill_bucket(2, 1, bucket_a);
    fill_bucket(5, 2, bucket_b);
    fill_bucket(3, 3, bucket_c);
    fresh = key_at(6, 4);
    insert(fresh, rng.action(), 0);
    fresh = key_at(6, 4);
    insert(fresh, rng.action(), 1);
    miss = key_at(6, 4);
    settle();
    direct_flip(2, 1, 1, 37, 0, bucket_a[1]);
    direct_flip(5, 3, 2, 127, 1, bucket_b[3]);
    direct_flip(3, 0, 3, 64, 0, bucket_c[2]);
    direct_flip(6, 3, 4, 5, 1, miss);

    phase("flip under a rebuild");
    fill_row(5, 2, row_keys);
    settle();
    inject(1, 2, 5, 90);
    step(2);
    lookup_rebuilt(row_keys[4]);
    lookup_rebuilt(row_keys[7]);
    wait_directed();
    lookup_alone(0, row_keys[1]);
    expect_direct_errors(0, 1);
    wait_directed();
    expect_repaired(1, 2, 5);

    phase("flip in the parity bank");
    fill_row(7, 1, row_keys);
    settle();
    inject(sram_fault_pkg::PARITY_BANK, 1, 7, 11);
    step(2);
    lookup_rebuilt(row_keys[0]);
    lookup_rebuilt(row_keys[5]);
    wait_directed();
    for (int i = 0; i < MODEL_BANKS; i++)
      lookup_alone(i % 2, row_keys[i]);
    wait_directed();

    // Nothing but an update of the row and way need mend a parity entry
    row_keys[4] = key_at(4, 7);
    insert(row_keys[4], rng.action(), 1);
    settle();
    for (int i = 0; i < MODEL_BANKS; i++)
      lookup_rebuilt(row_keys[i]);
    wait_directed();

    // The update must mend the entry it writes and the parity entry, or a later
    // single flip in that row and way could not be corrected
    phase("flip under an update");
    fill_row(9, 2, row_keys);
    settle();
    inject(6, 2, 9, 100);
    step(2);
    row_keys[6] = key_at(6, 9);
    insert(row_keys[6], rng.action(), 2);
    settle();
    for (int i = 0; i < MODEL_BANKS; i++)
      lookup_rebuilt(row_keys[i]);
    wait_directed();
    for (int i = 0; i < MODEL_BANKS; i++)
      lookup_alone(i % 2, row_keys[i]);
    wait_directed();
    if (sram_fault_pkg::image[6][2][9] !== model.entry(bucket_at(6, 9), 2))
      fail("the update over a corrupted entry left the wrong word");
    direct_flip(3, 2, 9, 45, 0, row_keys[3]);

    phase("parity flips under updates");
    for (int kind = 0; kind < 6; kind++) begin
      fill_row(50 + kind, 3, parity_rows[kind]);
      parity_rows[kind][7] = key_at(7, 50 + kind);
      insert(parity_rows[kind][7], rng.action(), 1);
    end
    settle();
    for (int kind = 0; kind < 6; kind++)
      inject(sram_fault_pkg::PARITY_BANK, kind == 2 ? 2 : 3, 50 + kind, 61 + kind);
    step(2);
    fresh = key_at(1, 50);
    insert(fresh, rng.action(), 3);
    parity_rows[0][1] = fresh;
    push_update(OP_CLEAR, parity_rows[1][2], '0, 3);
    push_update(OP_CLEAR, parity_rows[2][2], '0, 2);
    push_update(OP_MOVE, parity_rows[3][7], '0, 1, 3);
    push_update(OP_MOVE, parity_rows[4][7], '0, 3, 0);
    push_update(OP_RESERVED, parity_rows[5][7], '0, 3);
    push_update(OP_CLEAR, parity_rows[5][3], '0, 3);
    settle();
    for (int kind = 0; kind < 6; kind++)
      for (int i = 0; i < MODEL_BANKS; i++)
        lookup_rebuilt(parity_rows[kind][i]);
    wait_directed();
    miss = key_at(5, 52);
    for (int kind = 0; kind < 5; kind++)
      direct_flip(5, kind == 2 ? 2 : 3, 50 + kind, 8 + kind, kind % 2, kind == 2 ? miss : parity_rows[kind][5]);

    // Flips in one row at different ways leave every way rebuildable
    phase("flips at two ways of a row");
    fill_bucket(0, 45, bucket_a);
    fill_bucket(1, 45, bucket_b);
    settle();
    inject(0, 0, 45, 40);
    inject(1, 1, 45, 41);
    step(2);
    lookup_alone(0, bucket_b[1]);
    lookup_alone(1, bucket_b[0]);
    expect_direct_errors(1, 2);
    wait_directed();
    expect_repaired(1, 1, 45);
    lookup_alone(0, bucket_a[0]);
    expect_direct_errors(1, 1);
    wait_directed();
    expect_repaired(0, 0, 45);

    phase("two errors per cycle");
    fill_bucket(1, 11, pair_keys[0]);
    fill_bucket(6, 12, pair_keys[1]);
    fill_bucket(2, 13, pair_keys[2]);
    fill_bucket(3, 14, pair_keys[3]);
    settle();
    duty_percent = 100;
    step(20);
    inject(1, 0, 11, 3);
    inject(6, 3, 12, 77);
    step(2);
    stalls = stall_cycles;
    lookup_pair(pair_keys[0][0], pair_keys[1][3]);
    expect_direct_errors(2, 2);
    wait_directed();
    step(STALL_WINDOW);
    expect_stalls(stalls, 2, "two parity errors in one cycle");
    inject(2, 1, 13, 9);
    inject(3, 2, 14, 19);
    step(2);
    stalls = stall_cycles;
    offer(0, pair_keys[2][1]);
    offer(0, pair_keys[3][2]);
    expect_direct_errors(2, 2);
    wait_directed();
    step(STALL_WINDOW);
    expect_stalls(stalls, 2, "parity errors in consecutive cycles");
    expect_repaired(1, 0, 11);
    expect_repaired(6, 3, 12);
    expect_repaired(2, 1, 13);
    expect_repaired(3, 2, 14);

    phase("three consecutive errors");
    fill_bucket(0, 15, bucket_a);
    fill_bucket(4, 16, bucket_b);
    fill_bucket(7, 17, bucket_c);
    settle();
    inject(0, 2, 15, 1);
    inject(4, 0, 16, 2);
    inject(7, 3, 17, 3);
    step(2);
    stalls = stall_cycles;
    offer(0, bucket_a[2]);
    offer(0, bucket_b[0]);
    offer(0, bucket_c[3]);
    expect_direct_errors(3, 3);
    wait_directed();
    step(STALL_WINDOW);
    expect_stalls(stalls, 3, "three parity errors in a row");
    expect_repaired(0, 2, 15);
    expect_repaired(4, 0, 16);
    expect_repaired(7, 3, 17);

    phase("error bursts on pipe 1");
    for (int burst = 0; burst < 2; burst++) begin
      for (int i = 0; i < 4; i++)
        fill_bucket(i + 2 * burst, 100 + 4 * burst + i, pair_keys[i]);
      settle();
      for (int i = 0; i < 4; i++)
        inject(i + 2 * burst, i, 100 + 4 * burst + i, 90 + i);
      step(2);
      for (int i = 0; i < 3 + burst; i++)
        lookup_alone(1, pair_keys[i][i]);
      expect_direct_errors(3 + burst, 3 + burst);
      wait_directed();
      step(20);
      for (int i = 0; i < 3 + burst; i++)
        expect_repaired(i + 2 * burst, i, 100 + 4 * burst + i);
      if (burst == 0) begin
        lookup_alone(0, pair_keys[3][3]);
        expect_direct_errors(1, 1);
        wait_directed();
        expect_repaired(3, 3, 103);
      end
    end

    phase("pipe 1 results behind a late replay");
    for (int i = 0; i < 4; i++)
      fill_bucket(4 + i, 104 + i, pair_keys[i]);
    settle();
    duty_percent = 100;
    for (int i = 0; i < 4; i++)
      inject(4 + i, i, 104 + i, 60 + i);
    step(2);
    lookup_pair(pair_keys[0][0], pair_keys[1][1]);
    offer(0, pair_keys[2][2]);
    offer(0, pair_keys[3][3]);
    for (int i = 0; i < 16; i++)
      offer(1, background_keys[i]);
    expect_direct_errors(4, 4);
    wait_directed();
    step(20);
    for (int i = 0; i < 4; i++)
      expect_repaired(4 + i, i, 104 + i);
    duty_percent = 50;

    // A failed rebuild on pipe 1 behind replays of pipe 0
    for (int i = 0; i < 4; i++)
      fill_bucket(i, 112 + i, pair_keys[i]);
    fill_row(116, 1, row_keys);
    settle();
    duty_percent = 100;
    for (int i = 0; i < 3; i++)
      inject(i, i, 112 + i, 70 + i);
    inject(2, 1, 116, 73);
    step(2);
    offer(0, pair_keys[0][0]);
    offer(0, pair_keys[1][1]);
    offer(0, pair_keys[2][2]);
    offer(0, filler_key(5));
    for (int i = 0; i < 3; i++)
      skip(1);
    offer(1, row_keys[5]);
    for (int i = 0; i < 16; i++)
      offer(1, background_keys[i]);
    expect_direct_errors(3, 4);
    wait_directed();
    step(20);
    for (int i = 0; i < 3; i++)
      expect_repaired(i, i, 112 + i);
    lookup_alone(0, row_keys[2]);
    expect_direct_errors(0, 1);
    wait_directed();
    expect_repaired(2, 1, 116);
    duty_percent = 50;

    phase("errors between idle cycles");
    duty_percent = 30;
    fill_bucket(1, 110, bucket_a);
    fill_bucket(6, 111, bucket_b);
    settle();
    for (int round = 0; round < 4; round++) begin
      inject(1, round, 110, 20 + round);
      inject(6, 3 - round, 111, 30 + round);
      step(2);
      lookup_pair(bucket_a[round], bucket_b[3 - round]);
      expect_direct_errors(2, 2);
      wait_directed();
      step(30);
      expect_repaired(1, round, 110);
      expect_repaired(6, 3 - round, 111);
    end
    duty_percent = 50;

    phase("double fault");
    fill_row(40, 1, row_keys);
    fresh = key_at(2, 40);
    insert(fresh, rng.action(), 3);
    settle();
    inject(2, 1, 40, 17);
    inject(sram_fault_pkg::PARITY_BANK, 1, 40, 99);
    allow_fault(2, 1, 40, 17);
    allow_fault(sram_fault_pkg::PARITY_BANK, 1, 40, 99);
    poison(2, 40);
    duty_percent = 100;
    step(2);
    lookup_alone(0, row_keys[2]);
    wait_directed();
    lookup_alone(1, fresh);
    wait_directed();
    lookup_rebuilt(row_keys[2]);
    wait_directed();
    lookup_pair(row_keys[2], fresh);
    wait_directed();
    offer(0, fresh);
    offer(0, row_keys[2]);
    wait_directed();
    offer(1, fresh);
    offer(1, row_keys[2]);
    offer(1, fresh);
    wait_directed();
    lookup_pair(row_keys[3], fresh);
    lookup_pair(fresh, row_keys[4]);
    lookup_pair(row_keys[5], row_keys[2]);
    wait_directed();
    expect_direct_errors(6, 13);
    if (error_results != 13)
      fail($sformatf("double fault: %0d error results, expected 13", error_results));
    duty_percent = 50;
    lookup_rebuilt(row_keys[5]);
    wait_directed();
    lookup_alone(0, row_keys[5]);
    lookup_alone(1, row_keys[6]);
    wait_directed();

    // Flips at one way of two data banks: their buckets are lost, but a third
    // bank of the row must still be answered, rebuilt or read
    phase("double fault in two data banks");
    fill_row(41, 2, row_keys);
    settle();
    inject(3, 2, 41, 5);
    inject(6, 2, 41, 77);
    allow_fault(3, 2, 41, 5);
    allow_fault(6, 2, 41, 77);
    poison(3, 41);
    poison(6, 41);
    step(2);
    for (int i = 0; i < MODEL_BANKS; i++)
      if (i != 3 && i != 6)
        lookup_rebuilt(row_keys[i]);
    wait_directed();
    for (int i = 0; i < MODEL_BANKS; i++)
      if (i != 3 && i != 6)
        lookup_alone(i % 2, row_keys[i]);
    wait_directed();
    lookup_alone(0, row_keys[3]);
    lookup_alone(1, row_keys[6]);
    expect_direct_errors(2, 2);
    wait_directed();

    // The replay brings back only the flagged way, so the way that passed
    // parity must still win when it is the lower one
    phase("lowest way beside a replayed way");
    for (int bank = 0; bank < MODEL_BANKS; bank++) begin
      for (int low = 0; low < MODEL_WAYS; low += 2) begin
        twin_keys[bank][low / 2] = key_at(bank, 20 + 8 * (low / 2) + bank);
        twin_action = rng.action();
        insert(twin_keys[bank][low / 2], twin_action, low);
        insert(twin_keys[bank][low / 2], ~twin_action, low + 1);
      end
    end
    settle();
    for (int bank = 0; bank < MODEL_BANKS; bank++) begin
      for (int low = 0; low < MODEL_WAYS; low += 2) begin
        for (int pipe = 0; pipe < 2; pipe++) begin
          inject(bank, low + 1, 20 + 8 * (low / 2) + bank, 110 + pipe);
          step(2);
          lookup_alone(pipe, twin_keys[bank][low / 2]);
          expect_direct_errors(1, 1);
          wait_directed();
          expect_repaired(bank, low + 1, 20 + 8 * (low / 2) + bank);
        end
      end
    end

    // Pipe 1 is flagged last, behind three replays of pipe 0, and keeps
    // offering lookups, so its later results wait behind the flagged one.
    // From the second round on they read the flagged bucket as well.
    phase("pipe 1 queue behind a later replay");
    duty_percent = 100;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++)
        fill_bucket(4 * (round % 2) + i, 64 + 4 * round + i, pair_keys[i]);
      settle();
      for (int i = 0; i < 4; i++)
        inject(4 * (round % 2) + i, i, 64 + 4 * round + i, 30 + i);
      step(2);
      for (int i = 0; i < 3; i++)
        offer(0, pair_keys[i][i]);
      for (int i = 0; i < 2 + round % 2; i++)
        offer(1, background_keys[i]);
      if (round % 2 == 1)
        offer(0, filler_key(0));
      for (int i = 0; i < 16; i++)
        offer(0, filler_key(4 * (round % 2)));
      offer(1, pair_keys[3][3]);
      for (int i = 0; i < 16; i++) begin
        if (round == 0)
          offer(1, background_keys[20 + i]);
        else
          offer(1, pair_keys[3][i % 4]);
      end
      expect_direct_errors(4, round == 0 ? 4 : 20);
      wait_directed();
      step(20);
      for (int i = 0; i < 4; i++)
        expect_repaired(4 * (round % 2) + i, i, 64 + 4 * round + i);
    end

    // Both pipes flagged in two and then three slots in a row, with pipe 1
    // offering a lookup every cycle after them
    for (int depth = 2; depth <= 3; depth++) begin
      for (int bank = 0; bank < 2 * depth; bank++)
        fill_bucket(bank, 80 + 8 * depth + bank, burst_keys[bank]);
      settle();
      for (int bank = 0; bank < 2 * depth; bank++)
        inject(bank, bank % 4, 80 + 8 * depth + bank, 40 + bank);
      step(2);
      for (int slot = 0; slot < depth; slot++)
        lookup_pair(burst_keys[2 * slot][(2 * slot) % 4], burst_keys[2 * slot + 1][(2 * slot + 1) % 4]);
      for (int i = 0; i < 16; i++)
        lookup_pair(filler_key(7), background_keys[40 + i]);
      expect_direct_errors(2 * depth, 2 * depth);
      wait_directed();
      step(20);
      for (int bank = 0; bank < 2 * depth; bank++)
        expect_repaired(bank, bank % 4, 80 + 8 * depth + bank);
    end

    // Two words flagged in consecutive slots, the first in a bank that pipe 0
    // keeps reading and the second in a bank that the lookups leave free. Both
    // must be repaired while the lookups of the busy bank stay exact.
    phase("repair beside a busy bank");
    fill_bucket(2, 120, bucket_a);
    fill_bucket(5, 121, bucket_b);
    fill_bucket(2, 122, bucket_c);
    fill_bucket(6, 123, bucket_d);
    settle();
    inject(2, 1, 120, 52);
    inject(5, 2, 121, 53);
    step(2);
    lookup_pair(bucket_a[1], bucket_d[0]);
    lookup_pair(bucket_c[0], bucket_b[2]);
    for (int i = 0; i < 40; i++)
      lookup_pair(bucket_c[i % 4], bucket_d[(i + 1) % 4]);
    expect_direct_errors(2, 2);
    wait_directed();
    step(20);
    expect_repaired(2, 1, 120);
    expect_repaired(5, 2, 121);
    duty_percent = 50;

    // Both repairs wait while the lookups hold banks 2 and 5, then get a
    // single cycle in which both banks are free. Bank 2 stays busy after it,
    // so its repair must take that cycle or it would need a slot of its own.
    phase("two repairs and one free cycle");
    traffic[0] = TRAFFIC_IDLE;
    traffic[1] = TRAFFIC_IDLE;
    for (int round = 0; round < 2; round++) begin
      row = 56 + 4 * round;
      fill_bucket(2, row, bucket_a);
      fill_bucket(5, row + 1, bucket_b);
      fill_bucket(2, row + 2, busy_a);
      fill_bucket(5, row + 3, busy_b);
      settle();
      inject(2, 1, row, 60 + round);
      inject(5, 2, row + 1, 62 + round);
      step(2);
      stalls = stall_cycles;
      lookup_pair(bucket_a[1], busy_b[0]);
      lookup_pair(busy_a[0], bucket_b[2]);
      for (int i = 0; i < 12 + 4 * round; i++)
        lookup_pair(busy_a[i % 4], busy_b[(i + 1) % 4]);
      fresh = filler_key(0);
      lookup_pair(fresh, filler_key(7));
      for (int i = 0; i < 30; i++)
        lookup_pair(busy_a[(i + 2) % 4], filler_key(7));
      expect_direct_errors(2, 2);
      wait_directed();
      step(20);
      expect_stalls(stalls, 2, "two repairs sharing one free cycle");
      expect_repaired(2, 1, row);
      expect_repaired(5, 2, row + 1);
    end

    // Two replays in a row back up both pipes, then the pins go idle after
    // 0 to 4 more cycles while the waiting keys drain
    phase("waiting keys drain after two replays");
    fill_bucket(1, 76, bucket_a);
    fill_bucket(6, 77, bucket_b);
    settle();
    for (int extra = 0; extra < 5; extra++) begin
      inject(1, extra % 4, 76, 80 + extra);
      inject(6, (extra + 1) % 4, 77, 90 + extra);
      step(2);
      lookup_pair(bucket_a[extra % 4], bucket_b[(extra + 1) % 4]);
      for (int i = 0; i < extra; i++) begin
        fresh = filler_key(3);
        lookup_pair(fresh, filler_key(4));
      end
      expect_direct_errors(2, 2);
      wait_directed();
      step(20);
      expect_repaired(1, extra % 4, 76);
      expect_repaired(6, (extra + 1) % 4, 77);
    end

    // Inserts at ways 0 and 2 of rows whose next way is in use, then flips at
    // both ways, so that the replays rebuild them from the new parity
    phase("inserts beside rebuilt ways");
    for (int low = 0; low < MODEL_WAYS; low += 2) begin
      row = 78 + low / 2;
      fill_row(row, low + 1, upper_keys);
      settle();
      fill_row(row, low, row_keys);
      settle();
      for (int bank = 0; bank < MODEL_BANKS; bank += 3) begin
        inject(bank, low + 1, row, 100 + bank);
        step(2);
        lookup_alone(bank % 2, upper_keys[bank]);
        expect_direct_errors(1, 1);
        wait_directed();
        expect_repaired(bank, low + 1, row);
        inject(bank + 1, low, row, 110 + bank);
        step(2);
        lookup_alone(bank % 2, row_keys[bank + 1]);
        expect_direct_errors(1, 1);
        wait_directed();
        expect_repaired(bank + 1, low, row);
      end
    end
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;

    quiet();
    check_array("after the parity cases");
    check_counters("after the parity cases");

    phase("reset after the double fault");
    core_reset(10);
    check_counters("after reset");
    for (int i = 0; i < MODEL_BANKS; i++)
      lookup_alone(i % 2, row_keys[i]);
    wait_lookups();
    fill_row(40, 1, row_keys);
    settle();
    for (int i = 0; i < MODEL_BANKS; i++)
      lookup_rebuilt(row_keys[i]);
    wait_lookups();
    quiet(50);
    check_array("after reset");
  endtask

  // ---------------------------------------------------------------------------
  // Replays meeting other requests

  task automatic run_replay();
    key_t bucket_a [4];
    key_t bucket_b [4];
    key_t bucket_c [4];
    key_t bucket_d [4];
    key_t race [8][4];
    key_t held [12][4];
    key_t storm [6][4];
    key_t grid [3][2][4];
    int grid_banks [4][3] = '{'{1, 4, 6}, '{7, 2, 5}, '{0, 3, 1}, '{6, 5, 2}};
    int rotation [6] = '{0, 3, 4, 1, 5, 2};
    int grid_ways [3];
    int first_index;
    int second_index;
    logic [5:0] touched;
    int length;
    key_t fresh;
    key_t other;
    key_t blind_key;
    logic [31:0] direct_before;
    logic [31:0] direct_after;
    longint stalls;
    int bank;
    int row;
    int way;
    int target;
    int offset;
    int lead;
    watchdog_cycles = 16000;
    row_low = 128;
    row_high = 255;
    prefill(300);
    settle();
    hit_percent = 70;
    duty_percent = 50;
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;

    phase("shared replay");
    fill_bucket(4, 18, bucket_a);
    fill_bucket(5, 19, bucket_b);
    fill_bucket(6, 20, bucket_c);
    settle();
    duty_percent = 100;
    inject(4, 1, 18, 33);
    step(2);
    stalls = stall_cycles;
    lookup_pair(bucket_a[1], bucket_a[2]);
    lookup_pair(bucket_a[0], bucket_a[1]);
    lookup_pair(bucket_a[3], bucket_a[1]);
    expect_direct_errors(1, 6);
    wait_directed();
    step(10);
    expect_stalls(stalls, 1, "lookups sharing one replay");
    expect_repaired(4, 1, 18);

    inject(5, 2, 19, 70);
    step(2);
    stalls = stall_cycles;
    other = key_at(1, 150);
    lookup_pair(other, bucket_b[2]);
    lookup_pair(bucket_b[0], bucket_b[3]);
    lookup_pair(bucket_b[1], other);
    expect_direct_errors(1, 4);
    wait_directed();
    step(10);
    expect_stalls(stalls, 1, "a replay on pipe 1 shared by pipe 0");
    expect_repaired(5, 2, 19);

    inject(6, 0, 20, 101);
    step(2);
    stalls = stall_cycles;
    lookup_alone(0, bucket_c[0]);
    other = key_at(6, 21);
    lookup_alone(0, other);
    lookup_alone(1, bucket_c[3]);
    expect_direct_errors(1, 2);
    wait_directed();
    step(10);
    expect_stalls(stalls, 1, "one replay with other rows of the bank in flight");
    expect_repaired(6, 0, 20);
    duty_percent = 50;

    phase("replay racing an update");
    for (int i = 0; i < 8; i++)
      fill_bucket(i, 22 + i, race[i]);
    settle();
    for (int i = 0; i < 8; i++) begin
      bank = i;
      row = 22 + i;
      way = i % 4;
      target = i < 4 ? way : (way + 1) % 4;
      offset = i - 2;
      inject(bank, way, row, 50 + i);
      step(2);
      fresh = key_at(bank, row);
      if (offset < 0) begin
        insert(fresh, rng.action(), target);
        lead = -offset;
        step(longint'(lead));
        lookup_alone(0, race[i][way]);
      end else begin
        lookup_alone(0, race[i][way]);
        step(longint'(offset));
        insert(fresh, rng.action(), target);
      end
      expect_direct_errors(0, 1);
      wait_directed();
      step(20);
      race[i][target] = fresh;
    end
    settle();
    for (int i = 0; i < 8; i++) begin
      lookup_pair(race[i][0], race[i][1]);
      lookup_pair(race[i][2], race[i][3]);
      lookup_rebuilt(race[i][i % 4]);
    end
    wait_directed();

    // Both pipes keep the bank busy, so the repair write waits while the
    // update forces its way in; the repair must then be dropped
    phase("repair behind a forced update");
    for (int i = 0; i < 12; i++)
      fill_bucket(i % 8, 32 + i, held[i]);
    settle();
    for (int i = 0; i < 12; i++) begin
      bank = i % 8;
      row = 32 + i;
      way = i % 4;
      target = i % 3 == 2 ? (way + 2) % 4 : way;
      inject(bank, way, row, 20 + i);
      step(2);
      lookup_alone(0, held[i][way]);
      expect_direct_errors(1, 1);
      hot_key[0] = key_at(bank, 200);
      hot_key[1] = key_at(bank, 201);
      traffic[0] = TRAFFIC_HOT;
      traffic[1] = TRAFFIC_HOT;
      step(longint'(4 * (i % 4)));
      fresh = key_at(bank, row);
      insert(fresh, rng.action(), target);
      held[i][target] = fresh;
      length = 24 + 12 * (i / 4);
      step(longint'(length));
      traffic[0] = TRAFFIC_RANDOM;
      traffic[1] = TRAFFIC_RANDOM;
      step(40);
    end
    settle();
    for (int i = 0; i < 12; i++) begin
      lookup_pair(held[i][0], held[i][1]);
      lookup_pair(held[i][2], held[i][3]);
      lookup_rebuilt(held[i][i % 4]);
      lookup_rebuilt(held[i][(i + 2) % 4]);
    end
    wait_directed();

    // Two replays, then a join beside a new flagged lookup
    phase("join beside a new replay");
    fill_bucket(0, 44, bucket_a);
    fill_bucket(1, 45, bucket_b);
    fill_bucket(5, 46, bucket_c);
    settle();
    duty_percent = 100;
    inject(0, 0, 44, 40);
    inject(1, 1, 45, 41);
    inject(5, 1, 46, 42);
    step(2);
    lookup_pair(bucket_c[3], bucket_a[0]);
    lookup_pair(bucket_c[0], bucket_b[1]);
    expect_direct_errors(3, 4);
    wait_directed();
    step(20);
    expect_repaired(0, 0, 44);
    expect_repaired(1, 1, 45);
    expect_repaired(5, 1, 46);

    // Shared replay, two new ones, then the join
    fill_bucket(0, 47, bucket_a);
    fill_bucket(1, 48, bucket_b);
    fill_bucket(2, 49, bucket_c);
    fill_bucket(5, 50, bucket_d);
    settle();
    inject(0, 0, 47, 43);
    inject(1, 1, 48, 44);
    inject(2, 2, 49, 45);
    inject(5, 1, 50, 46);
    step(2);
    lookup_pair(bucket_d[1], bucket_d[2]);
    lookup_pair(bucket_a[2], bucket_c[3]);
    lookup_pair(bucket_d[0], bucket_b[1]);
    expect_direct_errors(4, 6);
    wait_directed();
    step(20);
    duty_percent = 50;
    expect_repaired(0, 0, 47);
    expect_repaired(1, 1, 48);
    expect_repaired(2, 2, 49);
    expect_repaired(5, 1, 50);

    phase("error storm");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 6; i++)
        fill_bucket(i, 60 + 6 * round + i, storm[i]);
      settle();
      duty_percent = 100;
      for (int i = 0; i < 6; i++)
        inject(i, (round + i) % 4, 60 + 6 * round + i, 40 + i);
      step(2);
      touched = '0;
      for (int i = 0; i < 16; i++) begin
        first_index = rng.below(6);
        second_index = rng.below(6);
        way = rng.below(4);
        lookup_pair(storm[first_index][way], storm[second_index][(way + 1) % 4]);
        touched[first_index] = 1;
        touched[second_index] = 1;
      end
      expect_direct_errors(0, 32);
      wait_directed();
      step(40);
      duty_percent = 50;
      for (int i = 0; i < 6; i++)
        if (touched[i])
          expect_repaired(i, (round + i) % 4, 60 + 6 * round + i);

      // Flips the pairs missed would stay, so every bucket is read once more
      for (int i = 0; i < 6; i++)
        lookup_alone(i % 2, storm[i][(round + i) % 4]);
      expect_direct_errors(0, 6);
      wait_directed();
      for (int i = 0; i < 6; i++)
        expect_repaired(i, (round + i) % 4, 60 + 6 * round + i);
    end

    // Six flagged words, two rows in each of three banks, at one way per bank
    // so that every row can still be rebuilt. Each of the first three pairs
    // needs two replays, so the third pair is judged behind two queued ones.
    // Its pipe 0 word has the bank of the older and the row of the newer, so
    // a join of the wrong held row would take another bank's entry.
    phase("replays queued behind replays");
    for (int round = 0; round < 4; round++) begin
      for (int b = 0; b < 3; b++) begin
        grid_ways[b] = (round + b) % 4;
        for (int r = 0; r < 2; r++)
          fill_bucket(grid_banks[round][b], 100 + 2 * round + r, grid[b][r]);
      end
      settle();
      duty_percent = 100;
      for (int b = 0; b < 3; b++)
        for (int r = 0; r < 2; r++)
          inject(grid_banks[round][b], grid_ways[b], 100 + 2 * round + r, 60 + 7 * b + 3 * r + round);
      step(2);
      lookup_pair(grid[0][0][grid_ways[0]], grid[1][1][grid_ways[1]]);
      lookup_pair(grid[2][0][grid_ways[2]], grid[0][1][grid_ways[0]]);
      lookup_pair(grid[2][1][grid_ways[2]], grid[1][0][grid_ways[1]]);
      lookup_pair(grid[1][0][grid_ways[1]], grid[2][0][grid_ways[2]]);

      // Rotation on both pipes
      for (int i = 0; i < 12; i++) begin
        first_index = rotation[i % 6];
        second_index = rotation[(i + 3 + round) % 6];
        lookup_pair(grid[first_index / 2][first_index % 2][grid_ways[first_index / 2]],
                    grid[second_index / 2][second_index % 2][grid_ways[second_index / 2]]);
      end
      expect_direct_errors(6, 32);
      wait_directed();
      step(40);
      duty_percent = 50;
      for (int b = 0; b < 3; b++)
        for (int r = 0; r < 2; r++)
          expect_repaired(grid_banks[round][b], grid_ways[b], 100 + 2 * round + r);
    end

    // Key A is looked up on pipe 0 in every cycle beside an empty bucket C of
    // the same bank. The first flagged read is replayed four slots later, and
    // the scheduler learns that the replay was clean at its check stage three
    // slots after that. Only then do lookups of A go blind, so at most seven
    // of them read the flipped word: four up to the replay, one in each of the
    // three slots after it.
    phase("blind lookups, then a second flip");
    blind_key = key_at(3, 90);
    insert(blind_key, rng.action(), 2);
    other = key_at(3, 93);
    settle();
    step(REGISTER_DELAY + 10);
    ring_read(REG_DIRECT_ERRORS, direct_before);
    inject(3, 2, 90, 77);
    step(2);
    for (int i = 0; i < 48; i++)
      lookup_pair(blind_key, other);
    wait_directed();
    expect_repaired(3, 2, 90);
    expect_direct_rise(direct_before, 1, 7, "a stream of blind lookups", direct_after);

    // Lookups of A read the bank again four cycles after the repair, so the
    // new flip must be counted and repaired
    inject(3, 2, 90, 12);
    step(2);
    direct_before = direct_after;
    for (int i = 0; i < 3; i++)
      lookup_pair(blind_key, other);
    wait_directed();
    expect_direct_rise(direct_before, 1, 3, "a second flip of the same word", direct_after);
    expect_repaired(3, 2, 90);

    quiet();
    check_array("after the replay cases");
    check_counters("after the replay cases");
  endtask

  // ---------------------------------------------------------------------------
  // Hot flows against updates

  task automatic run_starvation();
    key_t first_bucket [4];
    key_t second_bucket [4];
    key_t hot;
    key_t first;
    key_t second;
    key_t checks [$];
    key_t key;
    watchdog_cycles = 12000;
    prefill(256);
    hot = key_at(3, 50);
    insert(hot, rng.action(), 1);
    settle();

    phase("hot key on pipe 0");
    hot_key[0] = hot;
    traffic[0] = TRAFFIC_HOT;
    step(20);
    insert(hot, rng.action(), 1);
    key = key_at(3, 60);
    insert(key, rng.action(), 2);
    settle();
    offer(1, key);
    wait_directed();

    phase("hot key on pipe 1");
    traffic[0] = TRAFFIC_IDLE;
    hot_key[1] = hot;
    traffic[1] = TRAFFIC_HOT;
    step(20);
    insert(hot, rng.action(), 1);
    key = key_at(3, 61);
    insert(key, rng.action(), 0);
    settle();
    offer(0, key);
    wait_directed();

    phase("hot key on both pipes");
    hot_key[0] = hot;
    traffic[0] = TRAFFIC_HOT;
    step(20);
    insert(hot, rng.action(), 1);
    push_update(OP_MOVE, hot, '0, 1, 3);
    settle();
    step(20);
    stop_traffic();

    phase("both pipes in one bank");
    hot_key[0] = key_at(5, 70);
    hot_key[1] = key_at(5, 71);
    insert(hot_key[0], rng.action(), 0);
    insert(hot_key[1], rng.action(), 0);
    settle();
    traffic[0] = TRAFFIC_HOT;
    traffic[1] = TRAFFIC_HOT;
    step(20);
    for (int i = 0; i < 4; i++) begin
      key = key_at(5, 80 + i);
      checks.push_back(key);
      insert(key, rng.action(), i);
      step(30);
    end
    key = key_at(2, 90);
    checks.push_back(key);
    insert(key, rng.action(), 1);
    step(30);
    insert(hot_key[1], rng.action(), 2);

    phase("update burst");
    for (int i = 0; i < 10; i++) begin
      key = key_at(i % 8, 100 + i);
      checks.push_back(key);
      insert(key, rng.action(), i % 4);
    end
    settle();
    while (checks.size() >= 2) begin
      first = checks.pop_front();
      second = checks.pop_front();
      lookup_pair(first, second);
    end
    if (checks.size() != 0)
      offer(0, checks.pop_front());
    wait_directed();

    // Pending writes of the hot bank drain only through forced slots, so a
    // stream of more updates than the buffer holds must still become visible
    phase("writes under a held bank");
    hot_key[0] = key_at(4, 74);
    hot_key[1] = key_at(4, 75);
    for (int i = 0; i < 12; i++) begin
      key = key_at(4, 120 + i);
      checks.push_back(key);
      insert(key, rng.action(), i % 4);
      step(8);
    end
    settle();
    for (int i = 0; i < 12; i++) begin
      offer(i % 2, checks[i]);
      step(10);
    end
    checks.delete();
    wait_directed();

    phase("hot flows in two banks");
    hot_key[1] = key_at(6, 72);
    insert(hot_key[1], rng.action(), 3);
    step(20);
    for (int i = 0; i < 12; i++) begin
      key = key_at((i % 2) != 0 ? 5 : 6, 110 + i);
      checks.push_back(key);
      insert(key, rng.action(), i % 4);
    end
    settle();
    while (checks.size() >= 2) begin
      first = checks.pop_front();
      second = checks.pop_front();
      lookup_pair(first, second);
    end
    wait_directed();

    quiet();
    check_array("after the hot flows");
    check_counters("after the hot flows");

    // Two flagged words in banks 3 and 5, looked up in turn on both pipes.
    // Lookups of a row whose replay is in flight share it, so no lookup may
    // take more than 14 cycles here: there are only two parity errors.
    phase("two flagged rows in turn");
    fill_bucket(3, 40, first_bucket);
    fill_bucket(5, 41, second_bucket);
    settle();
    inject(3, 0, 40, 9);
    inject(5, 2, 41, 10);
    step(2);
    lookup_pair(first_bucket[0], second_bucket[2]);
    lookup_pair(first_bucket[0], first_bucket[0]);
    lookup_pair(second_bucket[2], filler_key(7));
    lookup_pair(first_bucket[0], first_bucket[0]);
    for (int i = 0; i < 16; i++) begin
      key = filler_key(6);
      lookup_pair(key, filler_key(7));
    end
    expect_direct_errors(2, 7);
    wait_directed();
    expect_repaired(3, 0, 40);
    expect_repaired(5, 2, 41);
    quiet(50);
    check_counters("after the flagged rows");
  endtask

  // ---------------------------------------------------------------------------
  // Configuration ring

  task automatic run_ring();
    logic [31:0] data;
    key_t old_keys [$];
    key_t key;
    int ids [$];
    longint out_cycle;
    watchdog_cycles = 20000;

    phase("register map");
    expect_register(7'h00, RESET_SEED);
    expect_register(7'h01, 32'h7);
    expect_register(7'h02, 32'h0);
    expect_register(7'h03, 32'h0);
    for (int address = 4; address < 8; address++)
      expect_register(7'(address), 32'h0);
    ring_read(7'h08, data);
    ring_read(7'h40, data);
    ring_read(7'h7F, data);
    ring_write(7'h02, 32'h1234_5678, out_cycle);
    ring_write(7'h03, 32'h0BAD_CAFE, out_cycle);
    ring_write(7'h05, 32'hDEAD_BEEF, out_cycle);
    ring_write(7'h33, 32'h5555_AAAA, out_cycle);
    expect_register(7'h02, 32'h0);
    expect_register(7'h03, 32'h0);
    expect_register(7'h05, 32'h0);

    phase("back-to-back frames");
    ring_idle_between = 1;
    ids.push_back(ring_post({1'b1, 7'h00}, RESET_SEED));
    ids.push_back(ring_post({1'b0, 7'h00}, 32'h0));
    ids.push_back(ring_post({1'b0, 7'h01}, 32'h0));
    ids.push_back(ring_post({1'b0, 7'h06}, 32'hFFFF_FFFF));
    ids.push_back(ring_post({1'b0, 7'h21}, 32'h0102_0304));
    ids.push_back(ring_post({1'b1, 7'h01}, 32'h7));
    foreach (ids[i])
      ring_wait(ids[i], data);

    phase("seed change");
    prefill(256);
    settle();
    hit_percent = 80;
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    step(50);
    change_seed(32'h1234_5678);
    step(300);
    expect_register(7'h00, 32'h1234_5678);

    phase("entries under the new seed");
    old_keys = background_keys;
    background_keys.delete();
    for (int bank = 0; bank < MODEL_BANKS; bank++)
      bank_keys[bank].delete();
    prefill(96);
    settle();
    step(200);
    for (int i = 0; i < 32; i++)
      lookup_pair(old_keys[i], background_keys[i]);
    wait_directed();

    phase("seed change back");
    change_seed(RESET_SEED);
    background_keys = old_keys;
    step(300);
    expect_register(7'h00, RESET_SEED);

    phase("seed and enable back to back");
    update_every = 8;
    write_seed_and_enable(32'h5A5A_1234, 3'b110, 1);
    step(200);
    write_seed_and_enable(RESET_SEED, 3'b111, 0);
    step(200);

    phase("enables");
    update_every = 8;
    step(100);
    change_enable(3'b110);
    step(100);
    expect_register(7'h01, 32'h6);
    change_enable(3'b101);
    step(100);
    for (int i = 0; i < 6; i++) begin
      key = miss_key();
      remember(key);
      insert(key, rng.action(), i % 4);
    end
    change_enable(3'b011);
    step(200);
    change_enable(3'b000);
    step(100);
    expect_register(7'h01, 32'h0);
    change_enable(3'b111);
    step(200);
    expect_register(7'h01, 32'h7);

    phase("counters");
    stop_traffic();
    settle();
    key = key_at(3, 200);
    insert(key, rng.action(), 2);
    settle();
    inject(3, 2, 200, 12);
    step(2);
    lookup_alone(0, key);
    expect_direct_errors(1, 1);
    wait_lookups();
    expect_repaired(3, 2, 200);
    quiet();
    check_counters("after the ring cases");
    check_array("after the ring cases");

    // ring_rst_n is low across a single ring edge. In test mode the ring logic
    // takes its reset straight from the pin, so the pulse must act there
    // without the synchronizer.
    phase("ring reset pulse");
    change_seed(32'h2468_ACE1);
    ring_idle();
    ring_reset_assert();
    ring_reset_release();
    expect_register(REG_SEED, RESET_SEED);
    expect_register(REG_ENABLE, 32'h7);

    phase("ring reset pulse in test mode");
    ring_write(REG_SEED, core_seed, out_cycle);
    ring_idle();
    @(tick_done);
    test_mode = 1'b1;
    ring_reset_assert();
    ring_reset_release();
    expect_register(REG_SEED, RESET_SEED);
    expect_register(REG_ENABLE, 32'h7);
    ring_idle();
    @(tick_done);
    test_mode = 1'b0;

    phase("core seed kept after the pulses");
    for (int i = 0; i < 16; i++)
      lookup_pair(old_keys[i], background_keys[i + 16]);
    wait_directed();
    change_seed(RESET_SEED);
    for (int i = 0; i < 16; i++)
      lookup_pair(old_keys[i], background_keys[i + 16]);
    wait_directed();
    quiet(50);
    check_array("after the ring reset pulses");
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic check_first_requests(string where);
    for (int pipe = 0; pipe < 2; pipe++)
      if (enable_core[pipe] && first_accept_cycle[pipe] != ready_rise_cycle[pipe] + 1)
        fail($sformatf("%s: pipe %0d ready rose at %0d but its waiting lookup was accepted at %0d",
                       where, pipe, ready_rise_cycle[pipe], first_accept_cycle[pipe]));
  endtask

  // SEED and ENABLE frames one idle cycle apart, maybe while the core clears
  // the table. Lookups before the window ends may use either seed, and
  // updates wait for it.
  task automatic write_seed_and_enable(logic [31:0] seed, logic [2:0] enables, bit seed_first);
    seed_change_t change;
    longint out_cycle;
    logic [31:0] data;
    int first_id;
    int second_id;
    int saved_rate;
    saved_rate = update_every;
    update_every = 0;
    if (core_starting && update_valid === 1'b1)
      fail("testbench left an update waiting across the reset");
    wait_updates();
    updates_paused = 1;
    if (!core_starting)
      wait_until(last_update_cycle + VISIBLE_AFTER + 2);
    change.start = cycle;
    change.stop = longint'(1) << 60;
    change.updates_from = longint'(1) << 60;
    change.old_seed = core_seed;
    change.new_seed = seed;
    seed_changes.push_back(change);
    enable_next = enables;
    enable_changing = 1;
    if (!core_starting)
      step(REGISTER_DELAY + 10);
    if (seed_first) begin
      first_id = ring_post({1'b1, REG_SEED}, seed);
      second_id = ring_post({1'b1, REG_ENABLE}, 32'(enables));
    end else begin
      first_id = ring_post({1'b1, REG_ENABLE}, 32'(enables));
      second_id = ring_post({1'b1, REG_SEED}, seed);
    end
    ring_wait(first_id, data);
    ring_wait(second_id, data);
    out_cycle = ring_done_cycle[second_id];
    seed_changes[seed_changes.size() - 1].stop = out_cycle + 2 * REGISTER_DELAY;
    seed_changes[seed_changes.size() - 1].updates_from = out_cycle + REGISTER_DELAY + 1;
    wait_until(out_cycle + REGISTER_DELAY + 1);
    wait_ready();
    core_seed = seed;
    enable_core = enables;
    step(2);
    enable_changing = 0;
    updates_paused = 0;
    update_every = saved_rate;
  endtask

  task automatic run_reset();
    key_t key;
    frame_t frame;
    int id;
    logic [31:0] data;
    watchdog_cycles = 16000;
    row_low = 128;
    row_high = 255;
    prefill(300);
    settle();
    hit_percent = 70;
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    update_every = 4;
    step(200);

    phase("core reset in traffic");
    for (int i = 0; i < 6; i++) begin
      key = miss_key();
      remember(key);
      insert(key, rng.action(), i % 4);
    end
    step(3);
    core_reset(12);
    check_first_requests("first reset");
    step(300);
    check_counters("after the first reset");

    phase("reset during the clear");
    @(tick_done);
    core_reset_assert();
    step(8);
    core_reset_release();
    step(40);
    core_reset_assert();
    step(6);
    core_reset_release();
    wait_ready();
    check_first_requests("reset during the clear");
    step(200);

    phase("ring writes during the clear");
    update_every = 0;
    wait_updates();
    @(tick_done);
    core_reset_assert();
    step(8);
    core_reset_release();
    step(20);
    write_seed_and_enable(32'h3C3C_0FF1, 3'b101, 1);
    update_every = 4;
    step(300);
    change_seed(RESET_SEED);
    change_enable(3'b111);
    step(300);

    phase("reset copies the ring seed");
    change_seed(32'h0BAD_F00D);
    step(100);
    core_reset(10);
    if (core_seed != 32'h0BAD_F00D)
      fail("testbench lost the ring seed");
    step(300);

    phase("ring reset in traffic");
    key = key_at(2, 10);
    insert(key, rng.action(), 0);
    settle();
    inject(2, 0, 10, 77);
    step(2);
    lookup_alone(0, key);
    expect_direct_errors(1, 1);
    wait_directed();
    change_enable(3'b101);
    ring_idle();
    ring_reset_assert();
    repeat (3) @(ring_tick_done);
    frame.command = {1'b1, 7'h00};
    frame.data = 32'hCAFE_F00D;
    frame.id = -1;
    frame.dropped = 1;
    ring_todo.push_back(frame);
    repeat (8) @(ring_tick_done);
    if (ring_todo.size() != 0 || ring_position >= 0)
      fail("testbench could not send the frame during ring reset");
    id = ring_post({1'b0, 7'h00}, 32'h0);
    ring_reset_release();
    ring_wait(id, data);
    expect_register(7'h01, 32'h7);
    step(300);
    check_counters("after the ring reset");
    change_enable(3'b111);
    step(100);

    // The core reset lands while an update read of a flagged old entry is in
    // flight. Nothing of it may show after the clear.
    phase("reset behind a flagged update read");
    update_every = 0;
    wait_updates();
    for (int lead = 0; lead < 4; lead++) begin
      key = key_at(6, 20 + lead);
      insert(key, rng.action(), 1);
      settle();
      inject(6, 1, 20 + lead, 30 + lead);
      step(2);
      key = key_at(6, 20 + lead);
      insert(key, rng.action(), 1);
      wait_updates();
      step(longint'(lead));
      core_reset(8);
      for (int way = 0; way < MODEL_WAYS; way++) begin
        key = key_at(6, 20 + lead);
        insert(key, rng.action(), way);
      end
      key = key_at(1, 20 + lead);
      insert(key, rng.action(), 1);
      settle();
      for (int bank = 0; bank < MODEL_BANKS; bank++)
        lookup_rebuilt(key_at(bank, 20 + lead));
      wait_directed();
      check_array("after a reset behind a flagged update read");
    end
    update_every = 4;
    step(100);

    phase("reset after the ring reset");
    core_reset(10);
    step(200);

    phase("reset with a pipe disabled");
    change_enable(3'b101);
    core_reset(10);
    step(200);
    change_enable(3'b111);
    step(200);

    quiet();
    check_array("after the resets");
    check_counters("after the resets");
  endtask

  // Power-up contents
  task automatic run_power_up();
    logic [31:0] seed;
    watchdog_cycles = 14000;
    check_array("right after reset");
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    step(300);
    stop_traffic();

    // An empty entry is all zeros, so the all-zero key must miss it. A seed is
    // chosen that puts the key into each pair in turn, and the key is then
    // inserted at way 3, below three empty ways.
    phase("all-zero key in every pair");
    for (int pair = 0; pair < MODEL_BANKS / 2; pair++) begin
      seed = 32'h1;
      while (bank_of(bucket_of(seed, '0)) / 2 != pair)
        seed++;
      change_seed(seed);
      lookup_alone(0, '0);
      lookup_alone(1, '0);
      wait_directed();
      insert('0, rng.action(), 3);
      settle();
      lookup_alone(0, '0);
      lookup_alone(1, '0);
      lookup_rebuilt('0);
      wait_directed();
      push_update(OP_CLEAR, '0, '0, 3);
      settle();
    end
    change_seed(RESET_SEED);
    prefill(512);
    settle();
    for (int i = 0; i < 64; i++)
      lookup_rebuilt(background_keys[i]);
    wait_lookups();
    traffic[0] = TRAFFIC_BANK;
    traffic[1] = TRAFFIC_BANK;
    step(300);
    quiet();
    check_array("after the inserts");
    check_counters("after power-up");
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases from tests/cases/model_counterexamples.rst

  function automatic key_t filler_key(int bank);
    int row;
    row = 128 + rng.below(128);
    return rng.key_in(core_seed, bucket_at(bank, row));
  endfunction

  // Lookups of the key accepted from the given cycle on must see every update
  // of its bucket accepted so far
  function automatic void require_visible(key_t key, longint from);
    int bucket;
    bucket = bucket_of(core_seed, key);
    strict_index[bucket] = model.last_index(bucket);
    strict_from[bucket] = from;
  endfunction

  // CE-1, a lookup in the slots around the write of its pending entry
  task automatic case_lookup_before_write();
    key_t first [12];
    key_t second [12];
    int bank;
    int start;
    int position;
    for (int i = 0; i < 12; i++) begin
      first[i] = key_at(i % 8, 60 + i);
      insert(first[i], rng.action(), 0);
    end
    settle();
    for (int i = 0; i < 12; i++) begin
      bank = i % 8;
      start = 1 + i % 4;
      position = 3 + (i / 4) % 3;
      second[i] = key_at(bank, 60 + i);
      insert(second[i], rng.action(), 1);
      wait_updates();
      step(longint'(start));
      for (int slot = 0; slot < 6; slot++) begin
        if (slot == position && i % 3 == 2) begin
          offer(0, first[i]);
          offer(1, second[i]);
        end else if (slot == position) begin
          offer(0, second[i]);
          skip(1);
        end else begin
          offer(0, filler_key(bank));
          if (slot == 1)
            offer(1, second[i]);
          else
            skip(1);
        end
      end
      wait_directed();
      step(20);
    end
    settle();
    for (int i = 0; i < 12; i++) begin
      lookup_pair(first[i], second[i]);
      lookup_rebuilt(second[i]);
    end
    wait_directed();
  endtask

  // CE-2, lookups that join a held replay row after a write to another way
  // Every second run also flips the word of B once it is written, so that the
  // lookup of B flags the way that the held row has from before the write
  task automatic case_join_after_write();
    key_t first [16];
    key_t second [16];
    int bank;
    int row;
    int length;
    int gap;
    for (int i = 0; i < 16; i++) begin
      first[i] = key_at((3 * i) % 8, 80 + i);
      insert(first[i], rng.action(), 0);
    end
    settle();
    for (int i = 0; i < 16; i++) begin
      bank = (3 * i) % 8;
      row = 80 + i;
      length = i % 2 == 1 ? 50 + 2 * (i % 4) : 26 + 2 * (i % 4);
      gap = 1 + (i / 4) % 3;
      inject(bank, 0, row, 10 + i);
      step(2);
      offer(0, first[i]);
      for (int slot = 0; slot < length; slot++)
        offer(0, filler_key(bank));
      for (int slot = 0; slot < gap; slot++)
        skip(0);
      second[i] = key_at(bank, row);
      offer(0, second[i]);
      offer(0, first[i]);
      step(2);
      insert(second[i], rng.action(), 1);
      wait_updates();
      require_visible(second[i], last_update_cycle + 22);
      expect_direct_errors(1, 3);
      if (i % 2 == 1) begin
        while (directed[0].size() > 3 &&
               sram_fault_pkg::image[bank][1][row] !== model.entry(bucket_at(bank, row), 1))
          step();
        if (directed[0].size() > 3)
          inject(bank, 1, row, 20 + i);
      end
      wait_directed();
      step(30);
    end
    settle();
    for (int i = 0; i < 16; i++)
      lookup_pair(first[i], second[i]);
    expect_direct_errors(0, 32);
    wait_directed();
  endtask

  // CE-3, a replay, a forced write and a joining lookup cost two stalled slots
  task automatic case_stall_budget();
    key_t first [18];
    key_t cleared [18];
    key_t third;
    int bank;
    int row;
    int length;
    int lead;
    for (int i = 0; i < 18; i++) begin
      first[i] = key_at((5 * i) % 8, 100 + i);
      cleared[i] = key_at((5 * i) % 8, 100 + i);
      insert(first[i], rng.action(), 0);
      insert(cleared[i], rng.action(), 1);
    end
    settle();
    for (int i = 0; i < 18; i++) begin
      bank = (5 * i) % 8;
      row = 100 + i;
      length = 10 + i % 9;
      lead = 1 + 2 * (i / 9);
      inject(bank, 0, row, 30 + i);
      step(2);
      push_update(OP_CLEAR, first[i], '0, 1);
      wait_updates();
      step(longint'(lead));
      third = key_at(bank, row);
      max_wait[0] = 0;
      for (int slot = 0; slot < length; slot++)
        offer(0, filler_key(bank));
      offer(0, first[i]);
      offer(0, filler_key(bank));
      offer(0, third);
      offer(0, filler_key(bank));
      expect_direct_errors(1, 2);
      wait_directed();
      if (max_wait[0] > 2)
        fail($sformatf("CE-3 with %0d filler cycles: a lookup was held %0d cycles, more than a replay and a forced slot",
                       length, max_wait[0]));
      step(30);
    end
    settle();
    for (int i = 0; i < 18; i++)
      lookup_pair(first[i], cleared[i]);
    expect_direct_errors(0, 36);
    wait_directed();
  endtask

  // Longest lookup of a directed case, held to the bound without the allowance
  task automatic check_case_latency(string name, longint saved);
    int bound;
    $display("%s: longest lookup %0d cycles", name, latency_max);
    bound = int'(LATENCY_LIMIT);
    void'($value$plusargs("selftest_case_bound=%d", bound));
    if (latency_max > longint'(bound))
      fail($sformatf("%s: a lookup took %0d cycles, bound %0d", name, latency_max, bound));
    if (saved > latency_max)
      latency_max = saved;
  endtask

  // C7, four keys of one bucket on pipe 0 at four consecutive edges while way 0
  // of the row is flagged. The key of way 0 takes each position in turn, and
  // pipe 1 is idle in the first four runs and reads other banks in the rest.
  task automatic case_flagged_bucket_burst();
    key_t keys [8][4];
    int bank;
    int row;
    longint saved;
    for (int i = 0; i < 8; i++)
      fill_bucket((3 * i + 1) % 8, 140 + i, keys[i]);
    settle();
    saved = latency_max;
    latency_max = 0;
    for (int i = 0; i < 8; i++) begin
      bank = (3 * i + 1) % 8;
      row = 140 + i;
      inject(bank, 0, row, 40 + i);
      step(2);
      expect_direct_errors(1, 4);
      burst_accepts.delete();
      burst_recording = 1;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot == 2 && $test$plusargs("selftest_burst_gap"))
          skip(0);
        offer(0, keys[i][(slot + 4 - i % 4) % 4]);
        if (i < 4)
          skip(1);
        else
          offer(1, key_at((bank + 1 + slot) % 8, 200 + i));
      end
      wait_directed();
      burst_recording = 0;
      if (burst_accepts.size() != 4 || burst_accepts[3] - burst_accepts[0] != 3)
        fail($sformatf("C7: the burst on pipe 0 took %0d edges, not four in a row",
                       burst_accepts.size() == 0 ? 0 : burst_accepts[$] - burst_accepts[0] + 1));
      expect_repaired(bank, 0, row);
      step(10);
    end
    check_case_latency("C7", saved);
  endtask

  // C8, two keys of one bucket in one cycle, one on each pipe, sharing a
  // direct read with a flagged way: the key of either pipe, or a third way
  task automatic case_shared_flagged_read();
    key_t keys [8][4];
    int bank;
    int row;
    int flagged;
    longint saved;
    for (int i = 0; i < 8; i++)
      fill_bucket((5 * i + 2) % 8, 160 + i, keys[i]);
    settle();
    saved = latency_max;
    latency_max = 0;
    for (int i = 0; i < 8; i++) begin
      bank = (5 * i + 2) % 8;
      row = 160 + i;
      flagged = i % 4;
      inject(bank, flagged, row, 60 + i);
      step(2);
      expect_direct_errors(1, 2);
      case (i % 3)
        0: lookup_pair(keys[i][flagged], keys[i][(flagged + 1) % 4]);
        1: lookup_pair(keys[i][(flagged + 1) % 4], keys[i][flagged]);
        default: lookup_pair(keys[i][(flagged + 1) % 4], keys[i][(flagged + 2) % 4]);
      endcase
      wait_directed();
      expect_repaired(bank, flagged, row);
      step(10);
    end
    check_case_latency("C8", saved);
  endtask

  // CE-5, a forced slot just before two replays in consecutive slots
  task automatic case_forced_before_two_replays();
    key_t first [18];
    key_t second [18];
    key_t written;
    key_t third;
    int bank;
    int length;
    int lead;
    int longest;
    for (int i = 0; i < 18; i++) begin
      bank = (3 * i + 1) % 8;
      first[i] = key_at(bank, 10 + i);
      second[i] = key_at(bank, 30 + i);
      insert(first[i], rng.action(), 0);
      insert(second[i], rng.action(), 0);
    end
    settle();
    longest = 0;
    for (int i = 0; i < 18; i++) begin
      bank = (3 * i + 1) % 8;
      length = 10 + i % 9;
      lead = 1 + 2 * (i / 9);
      inject(bank, 0, 10 + i, 60 + i);
      inject(bank, 0, 30 + i, 70 + i);
      step(2);
      written = key_at(bank, 50 + i);
      third = key_at(bank, 50 + i);
      insert(written, rng.action(), 1);
      wait_updates();
      step(longint'(lead));
      max_wait[0] = 0;
      for (int slot = 0; slot < length; slot++)
        offer(0, filler_key(bank));
      offer(0, first[i]);
      offer(0, second[i]);
      offer(0, third);
      offer(0, filler_key(bank));
      expect_direct_errors(2, 2);
      wait_directed();
      if (max_wait[0] > longest)
        longest = int'(max_wait[0]);
      if (max_wait[0] > 2)
        fail($sformatf("CE-5 with %0d filler cycles: a lookup was held %0d cycles behind two parity errors and a forced slot",
                       length, max_wait[0]));
      step(30);
    end
    $display("bank_group_tb: CE-5 longest hold %0d cycles", longest);
    settle();
    for (int i = 0; i < 18; i++)
      lookup_pair(first[i], second[i]);
    expect_direct_errors(0, 36);
    wait_directed();
  endtask

  task automatic run_cases();
    watchdog_cycles = 16000;
    row_low = 128;
    row_high = 255;
    phase("CE-1 lookup just before the write of its pending entry");
    case_lookup_before_write();
    phase("CE-2 join of a held replay row after a write to another way");
    case_join_after_write();
    phase("CE-3 stall budget with a replay, a forced write and a second replay");
    case_stall_budget();
    phase("C7 four keys of a flagged bucket on pipe 0 at consecutive edges");
    case_flagged_bucket_burst();
    phase("C8 two keys in one cycle sharing a flagged direct read");
    case_shared_flagged_read();
    phase("CE-5 forced slot just before two replays in consecutive slots");
    case_forced_before_two_replays();
    quiet();
    check_array("after the directed cases");
    check_counters("after the directed cases");
  endtask

  // ---------------------------------------------------------------------------
  // Repairs at every word position

  // Cycles from the first lookup of a flipped word to its repair write, with
  // margin (tb/README.rst, Repairs and order)
  localparam longint REPAIR_BOUND = 48;

  longint repair_delay_max = 0;

  task automatic expect_repaired_within(int bank, int way, int row, longint offered, string what);
    while (sram_fault_pkg::image[bank][way][row] !== model.entry(bucket_at(bank, row), way)) begin
      if (cycle > offered + REPAIR_BOUND)
        fail($sformatf("%s: bank %0d way %0d row 0x%02h not repaired %0d cycles after its first lookup",
                       what, bank, way, row, REPAIR_BOUND));
      @(tick_done);
    end
    if (cycle - offered > repair_delay_max)
      repair_delay_max = cycle - offered;
  endtask

  task automatic run_repair_ways();
    key_t free_keys [8][4];
    key_t forced_keys [8][4];
    key_t early_keys [8][4];
    key_t second_keys [8][4];
    key_t empty;
    longint offered;
    int second_bank;
    int second_way;
    int row;
    watchdog_cycles = 12000;
    for (int bank = 0; bank < MODEL_BANKS; bank++)
      for (int way = 0; way < MODEL_WAYS; way++) begin
        free_keys[bank][way] = key_at(bank, 8 + 4 * bank + way);
        insert(free_keys[bank][way], rng.action(), way);
        forced_keys[bank][way] = key_at(bank, 40 + 4 * bank + way);
        insert(forced_keys[bank][way], rng.action(), way);
        early_keys[bank][way] = key_at(bank, 72 + 4 * bank + way);
        insert(early_keys[bank][way], rng.action(), way);
        second_keys[bank][way] = key_at((bank + 3) % 8, 72 + 4 * bank + way);
        insert(second_keys[bank][way], rng.action(), (way + 1) % 4);
      end
    settle();

    // One lookup with the other pipe elsewhere, so the repair goes in the
    // next slot that leaves its bank free
    phase("repairs in free slots");
    repair_delay_max = 0;
    for (int bank = 0; bank < MODEL_BANKS; bank++)
      for (int way = 0; way < MODEL_WAYS; way++) begin
        row = 8 + 4 * bank + way;
        inject(bank, way, row, 3 + 9 * way + bank);
        step(2);
        offered = cycle;
        lookup_alone((bank + way) % 2, free_keys[bank][way]);
        expect_direct_errors(1, 1);
        expect_repaired_within(bank, way, row, offered, "free slot");
        wait_directed();
      end
    $display("repairs in free slots: longest %0d cycles", repair_delay_max);

    // Both pipes then read the bank at two other rows in every cycle. Every
    // slot rebuilds pipe 1, so the repair has to take a forced slot.
    phase("repairs forced past a busy bank");
    repair_delay_max = 0;
    for (int bank = 0; bank < MODEL_BANKS; bank++)
      for (int way = 0; way < MODEL_WAYS; way++) begin
        row = 40 + 4 * bank + way;
        inject(bank, way, row, 40 + 9 * way + bank);
        step(2);
        hot_key[0] = key_at(bank, 200 + way);
        hot_key[1] = key_at(bank, 210 + way);
        offered = cycle;
        lookup_alone(0, forced_keys[bank][way]);
        traffic[0] = TRAFFIC_HOT;
        traffic[1] = TRAFFIC_HOT;
        expect_direct_errors(1, 1);
        expect_repaired_within(bank, way, row, offered, "forced slot");
        step(8);
        stop_traffic();
        step(10);
      end
    $display("repairs forced past a busy bank: longest %0d cycles", repair_delay_max);

    // Key A on pipe 0 in every cycle beside an empty bucket of its bank on
    // pipe 1. A second flipped word of A's row, in another bank and way, keeps
    // A's replay from being clean, so A's lookups read the bank and join until
    // the repair takes the bank beside pipe 1's rebuild. The stream runs past
    // the bound, so a repair that writes nothing is seen.
    phase("early repairs beside rebuilt lookups");
    repair_delay_max = 0;
    for (int bank = 0; bank < MODEL_BANKS; bank++)
      for (int way = 0; way < MODEL_WAYS; way++) begin
        row = 72 + 4 * bank + way;
        second_bank = (bank + 3) % 8;
        second_way = (way + 1) % 4;
        inject(bank, way, row, 70 + 9 * way + bank);
        inject(second_bank, second_way, row, 20 + 9 * way + bank);
        step(2);
        empty = key_at(bank, 160 + 4 * bank + way);
        offered = cycle;
        for (int i = 0; i < 64; i++)
          lookup_pair(early_keys[bank][way], empty);
        expect_direct_errors(1, 64);
        expect_repaired_within(bank, way, row, offered, "early repair");
        wait_directed();

        // The second word is looked up alone
        offered = cycle;
        lookup_alone(1, second_keys[bank][way]);
        expect_direct_errors(1, 1);
        expect_repaired_within(second_bank, second_way, row, offered, "second word");
        wait_directed();
      end
    $display("early repairs beside rebuilt lookups: longest %0d cycles", repair_delay_max);

    quiet();
    check_array("after the repairs");
    check_counters("after the repairs");
  endtask

  // ---------------------------------------------------------------------------
  // Order across the pipes

  key_t order_keys [4];
  action_t order_actions [4];
  key_t order_flagged [4][3];

  // The held pipe looks up three flagged rows of one bank, and its third
  // replay is queued behind its spent budget. The other pipe reads that bank
  // beside the replays and reaches the shared bucket while an older lookup
  // of it waits in the held pipe's skid buffer, so it must not go beside the
  // queued replay. The insert of the shared key waits for the busy bank and
  // reads in the first slot after that replay that leaves the bank free.
  task automatic order_case(int held, int bank, int riders, int gap, int delay);
    key_t shared;
    key_t busy;
    key_t beside;
    key_t held_other;
    key_t free_other;
    int other;
    other = 1 - held;
    shared = order_keys[bank / 2];
    busy = key_at(bank, 30);
    beside = key_at(bank, 31);
    held_other = key_at((bank + 1) % 8, 32);
    free_other = key_at((bank + 5) % 8, 33);
    for (int i = 0; i < 3; i++)
      inject(bank, 1, 21 + i, 5 + 11 * i);
    step(2);

    // Held pipe
    for (int i = 0; i < 10; i++)
      offer(held, busy);
    for (int i = 0; i < 3; i++)
      offer(held, order_flagged[bank / 2][i]);
    for (int i = 0; i < gap; i++)
      offer(held, held_other);
    for (int i = 0; i < 3; i++)
      offer(held, shared);
    for (int i = 0; i < 6; i++)
      offer(held, held_other);
    expect_direct_errors(3, 3);

    // Other pipe
    for (int i = 0; i < 13; i++)
      skip(other);
    for (int i = 0; i < riders; i++)
      offer(other, beside);
    offer(other, shared);
    for (int i = 0; i < 6; i++)
      offer(other, free_other);

    step(longint'(delay));
    order_actions[bank / 2] = order_actions[bank / 2] + 1;
    insert(shared, order_actions[bank / 2], 0);
    wait_directed();
    step(30);
    for (int i = 0; i < 3; i++)
      expect_repaired(bank, 1, 21 + i);
  endtask

  task automatic run_pass_order();
    int count;
    watchdog_cycles = 12000;
    for (int i = 0; i < 4; i++) begin
      order_keys[i] = key_at(2 * i, 20);
      order_actions[i] = rng.action();
      insert(order_keys[i], order_actions[i], 0);
      for (int row = 0; row < 3; row++) begin
        order_flagged[i][row] = key_at(2 * i, 21 + row);
        insert(order_flagged[i][row], rng.action(), 1);
      end
    end
    settle();

    // Each pipe held in turn, over banks 0, 2, 4 and 6
    phase("passes beside queued replays");
    count = 0;
    for (int held = 1; held >= 0; held--)
      for (int riders = 3; riders <= 5; riders++)
        for (int gap = 2; gap <= 4; gap++)
          for (int delay = 4; delay <= 13; delay += 3) begin
            order_case(held, 2 * (count % 4), riders, gap, delay);
            count++;
          end
    $display("passes beside queued replays: %0d cases, longest lookup %0d cycles", count, latency_max);

    quiet();
    check_array("after the order cases");
    check_counters("after the order cases");
  endtask

  // ---------------------------------------------------------------------------
  // Random mixture

  task automatic run_random();
    traffic_t choices [5] = '{TRAFFIC_RANDOM, TRAFFIC_RANDOM, TRAFFIC_HOT, TRAFFIC_BANK, TRAFFIC_IDLE};
    int rates [6] = '{0, 1, 2, 4, 8, 16};
    int bank;
    int way;
    int row;
    int bit_index;
    bit clean;
    int span;
    int choice;
    watchdog_cycles = 16000;
    prefill(200 + rng.below(300));
    ignored_percent = 8;
    direct_errors_max = 1 << 20;
    for (int phase = 0; phase < 10; phase++) begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        choice = rng.below(5);
        traffic[pipe] = choices[choice];
        hot_key[pipe] = any_background_key();
      end
      hit_percent = 30 + rng.below(61);
      duty_percent = 30 + rng.below(71);
      choice = rng.below(6);
      update_every = rates[choice];
      if (rng.chance(50)) begin
        bank = rng.below(sram_fault_pkg::MACRO_BANKS);
        way = rng.below(MODEL_WAYS);
        row = rng.below(MODEL_ROWS);
        bit_index = rng.below(128);
        clean = 1;
        for (int other = 0; other < sram_fault_pkg::MACRO_BANKS; other++)
          if (sram_fault_pkg::word_corrupted(other, way, row))
            clean = 0;
        if (clean) begin
          inject(bank, way, row, bit_index);
          allow_fault(bank, way, row, bit_index);
        end
      end
      if (rng.chance(30))
        for (int i = 0; i < 30; i++)
          if (rng.chance(50))
            lookup_pair(hot_key[0], hot_key[0]);
          else
            lookup_pair(hot_key[0], any_background_key());
      span = 300 + rng.below(200);
      step(longint'(span));
    end
    quiet();
    check_array("after the random phases");
    check_counters("after the random phases");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "full_rate": run_full_rate();
      "conflicts": run_conflicts();
      "parity": run_parity();
      "replay": run_replay();
      "starvation": run_starvation();
      "ring": run_ring();
      "reset": run_reset();
      "power_up": run_power_up();
      "random": run_random();
      "cases": run_cases();
      "repair_ways": run_repair_ways();
      "pass_order": run_pass_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  endtask

  // Tests and seeds may be lists (+test=cases,pass_order +seed=1,2), which
  // run every test with every seed in turn
  initial begin
    string tests_text;
    string seeds_text;
    string tests [$];
    string seeds [$];
    tests_text = test_name;
    seeds_text = "1";
    void'($value$plusargs("test=%s", tests_text));
    void'($value$plusargs("seed=%s", seeds_text));
    void'($value$plusargs("period_ns=%f", period_ns));
    split_list(tests_text, tests);
    split_list(seeds_text, seeds);
    test_name = tests[0];
    run_seed = seeds[0].atoi();
    sram_fault_pkg::power_up_garbage = (test_name == "power_up");
    sram_fault_pkg::garbage_seed ^= 64'(run_seed);
    rng = new(64'(run_seed) * 64'h1000_0001 + 64'(test_name.len()));
    $display("bank_group_tb: test %s, seed %0d, clk period %0.3f ns", test_name, run_seed, period_ns);
    power_on();
    foreach (tests[i])
      foreach (seeds[j]) begin
        if (i != 0 || j != 0)
          restart(tests[i], seeds[j].atoi());
        run_test();
      end
    finish_run();
  end

endmodule
