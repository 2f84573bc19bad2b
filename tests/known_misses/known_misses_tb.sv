// Directed runs of the known misses, each beside a control with its cause removed
module known_misses_tb;

  // The core clock has half-nanosecond edges
  timeunit 1ns;
  timeprecision 1ps;

  import bank_group_model_pkg::*;

  localparam longint LATENCY_LIMIT = 14;
  localparam longint UNSTALLED = 12;
  localparam longint STALL_BUDGET = 2;
  localparam longint VISIBLE_AFTER = 128;
  localparam longint READY_AFTER_RESET = 300;
  localparam longint RESET_ACTS = 6;
  localparam longint COUNTER_AGE = 100;
  localparam logic [6:0] REG_ENABLE = 7'h01;
  localparam logic [6:0] REG_DIRECT_ERRORS = 7'h02;
  localparam logic [6:0] REG_REBUILD_FAILURES = 7'h03;
  localparam logic [6:0] REG_SCRUB_ROWS = 7'h04;
  localparam logic [6:0] REG_SCRUB_REPAIRS = 7'h05;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial forever #0.5ns clk = ~clk;

  initial begin
    #2.3ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // Ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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
    .test_mode             (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out)
  );

  // Run state
  string test_name = "";
  longint watchdog_cycles = 60000;
  random_source rng;
  table_model model;
  event tick_done;
  event ring_tick_done;
  bit armed = 0;
  longint reset_fall_cycle = -1;
  longint ready_cycle = -1;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    $fatal(1, "known_misses_tb stopped");
  endfunction

  // ---------------------------------------------------------------------------
  // Lookups

  typedef struct {
    bit idle;
    key_t key;
  } slot_t;

  typedef struct {
    key_t key;
    longint accepted;
    bit clean;
    bit unreadable;
  } lookup_t;

  slot_t directed [2][$];
  lookup_t inflight [2][$];
  bit lookup_taken [2] = '{1'b0, 1'b0};
  longint last_accepted [2] = '{-1, -1};

  // Results kept for checks across lookups
  typedef struct {
    key_t key;
    longint accepted;
    bit hit;
    action_t action;
  } observed_t;

  observed_t observed [$];
  bit keep_observed = 0;

  // While set, a result may also show the bucket as it was before the
  // window, because update_starvation counts those results itself
  bit stale_counted = 0;

  // Latencies of the phase being measured, and of lookups whose row holds no
  // flipped word, whose wait at the scheduler is their latency less 12
  longint latencies [$];
  longint clean_latencies [$];
  longint lookups_checked = 0;

  // A bucket is lost when one of its words and the word at the same way and
  // row of another bank, the parity bank included, are both flipped
  function automatic bit bucket_lost(int bucket);
    int bank;
    int row;
    bank = bank_of(bucket);
    row = row_of(bucket);
    for (int way = 0; way < sram_fault_pkg::MACRO_WAYS; way++) begin
      if (!sram_fault_pkg::word_corrupted(bank, way, row))
        continue;
      for (int other = 0; other < sram_fault_pkg::MACRO_BANKS; other++)
        if (other != bank && sram_fault_pkg::word_corrupted(other, way, row))
          return 1;
    end
    return 0;
  endfunction

  function automatic void accept_lookup(int pipe, key_t key, longint when);
    lookup_t record;
    int bucket;
    if (rst_n !== 1'b1)
      return;
    bucket = bucket_of(RESET_SEED, key);
    record.key = key;
    record.accepted = when;
    record.clean = !sram_fault_pkg::row_corrupted(row_of(bucket));
    record.unreadable = bucket_lost(bucket);
    inflight[pipe].push_back(record);
    last_accepted[pipe] = when;
  endfunction

  // A result may show the bucket as it was at any update accepted between
  // VISIBLE_AFTER cycles before the lookup and the lookup itself
  function automatic void check_result(int pipe, lookup_t record);
    int bucket;
    int oldest;
    int newest;
    bit matched;
    answer_t answer;
    longint latency;
    latency = cycle - record.accepted;
    bucket = bucket_of(RESET_SEED, record.key);
    if (record.unreadable) begin
      if (result_error[pipe] !== 1'b1 || result_hit[pipe] !== 1'b0 || result_action[pipe] !== '0)
        fail($sformatf("pipe %0d lookup accepted at %0d of lost bank %0d row 0x%02h: error %0d hit %0d action %h",
                       pipe, record.accepted, bank_of(bucket), row_of(bucket), result_error[pipe], result_hit[pipe],
                       result_action[pipe]));
      latencies.push_back(latency);
      lookups_checked++;
      return;
    end
    if (result_error[pipe] !== 1'b0)
      fail($sformatf("pipe %0d lookup accepted at %0d returned error = 1 with no double fault", pipe, record.accepted));
    oldest = model.index_at(bucket, record.accepted - VISIBLE_AFTER);
    newest = model.index_at(bucket, record.accepted);
    matched = 0;
    for (int index = stale_counted ? 0 : oldest; index <= newest; index++) begin
      answer = model.answer_of(bucket, index, record.key);
      if (answer.hit == result_hit[pipe] && answer.action == result_action[pipe])
        matched = 1;
    end
    if (!matched)
      fail($sformatf("pipe %0d lookup accepted at %0d: hit %0d action %h matches no allowed state of bank %0d row 0x%02h",
                     pipe, record.accepted, result_hit[pipe], result_action[pipe], bank_of(bucket), row_of(bucket)));
    if (latency > LATENCY_LIMIT)
      $display("pipe %0d lookup of bank %0d row 0x%02h accepted at %0d took %0d cycles", pipe, bank_of(bucket),
               row_of(bucket), record.accepted, latency);
    latencies.push_back(latency);
    if (record.clean)
      clean_latencies.push_back(latency);
    lookups_checked++;
  endfunction

  function automatic void collect_results();
    lookup_t record;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if ($isunknown(result_valid[pipe]))
        fail($sformatf("lookup%0d_result_valid is unknown", pipe));
      if (result_valid[pipe] !== 1'b1)
        continue;
      if (inflight[pipe].size() == 0)
        fail($sformatf("lookup%0d_result_valid without an accepted lookup", pipe));
      record = inflight[pipe].pop_front();
      check_result(pipe, record);
      if (keep_observed)
        observed.push_back('{record.key, record.accepted, result_hit[pipe], result_action[pipe]});
    end
  endfunction

  // A lookup with no result after twice the bound is lost, not late. The
  // tests of held streams raise the limit, since there a lookup can wait
  // until the stream ends.
  longint lost_after = 2 * LATENCY_LIMIT;

  function automatic void watch_results();
    for (int pipe = 0; pipe < 2; pipe++)
      if (inflight[pipe].size() != 0 && cycle - inflight[pipe][0].accepted > lost_after)
        fail($sformatf("pipe %0d lookup accepted at %0d has no result", pipe, inflight[pipe][0].accepted));
  endfunction

  function automatic void drive_lookups();
    slot_t slot;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (lookup_taken[pipe]) begin
        lookup_valid[pipe] = 1'b0;
        lookup_taken[pipe] = 0;
      end
      if (lookup_valid[pipe] !== 1'b1 && directed[pipe].size() != 0) begin
        slot = directed[pipe].pop_front();
        lookup_valid[pipe] = !slot.idle;
        lookup_key[pipe] = slot.key;
      end
      if (lookup_valid[pipe] === 1'b1 && lookup_ready[pipe] === 1'b1 && armed) begin
        lookup_taken[pipe] = 1;
        accept_lookup(pipe, lookup_key[pipe], cycle + 1);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Updates

  typedef struct {
    logic [1:0] op;
    key_t key;
    action_t action;
    logic [2:0] way;
    logic [2:0] dest_way;
  } update_t;

  update_t update_queue [$];
  bit update_taken = 0;
  longint last_update_cycle = -1000;
  longint last_move_cycle = -1;

  function automatic void drive_update();
    update_t update;
    int bucket;
    if (update_taken) begin
      update_valid = 1'b0;
      update_taken = 0;
    end
    if (update_valid !== 1'b1 && update_queue.size() != 0) begin
      update = update_queue.pop_front();
      update_valid = 1'b1;
      update_op = update.op;
      update_key = update.key;
      update_action = update.action;
      update_way = update.way;
      update_dest_way = update.dest_way;
    end
    if (update_valid === 1'b1 && update_ready === 1'b1 && armed) begin
      update_taken = 1;
      last_update_cycle = cycle + 1;
      if (update_op == OP_MOVE)
        last_move_cycle = cycle + 1;
      void'(model.apply(update_op, update_key, update_action, update_way, update_dest_way, RESET_SEED, cycle + 1, bucket));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock tick, on the falling edge as in the main testbench

  always @(negedge clk) begin
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
    if (armed) begin
      collect_results();
      watch_results();
    end
    follow_move();
    follow_starved_move();
    follow_words();
    follow_update_read();
    drive_lookups();
    drive_update();
    -> tick_done;
  end

  // ---------------------------------------------------------------------------
  // Configuration ring

  typedef struct {
    logic [7:0] command;
    logic [31:0] data;
    int id;
  } frame_t;

  frame_t ring_todo [$];
  frame_t ring_sent [$];
  frame_t ring_current;
  int ring_position = -1;
  int ring_gap = 0;
  longint ring_release_edge = 1 << 30;
  logic [7:0] out_bytes [5];
  int out_count = 0;
  int next_frame_id = 0;
  logic [31:0] frame_result [int];
  longint frame_in_cycle [int];
  longint frame_out_cycle [int];

  function automatic void finish_frame();
    frame_t frame;
    if (out_count != 5)
      fail($sformatf("ring_out frame of %0d bytes", out_count));
    if (ring_sent.size() == 0)
      fail("frame on ring_out that was never sent");
    frame = ring_sent.pop_front();
    if (out_bytes[0] !== frame.command)
      fail($sformatf("ring_out command %h, sent %h", out_bytes[0], frame.command));
    frame_result[frame.id] = {out_bytes[4], out_bytes[3], out_bytes[2], out_bytes[1]};
    frame_out_cycle[frame.id] = cycle;
  endfunction

  always @(negedge ring_clk) begin
    // Output stream
    if (ring_rst_n === 1'b1) begin
      if (ring_out_valid === 1'b1) begin
        if (out_count >= 5)
          fail("more than five consecutive valid bytes on ring_out");
        out_bytes[out_count] = ring_out_data;
        out_count++;
      end else if (out_count != 0) begin
        finish_frame();
        out_count = 0;
      end
    end

    // Input stream, one idle cycle between frames
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (ring_position < 0) begin
      if (ring_gap > 0) begin
        ring_gap--;
      end else if (ring_todo.size() != 0 && ring_cycle + 1 >= ring_release_edge + 3) begin
        ring_current = ring_todo.pop_front();
        ring_sent.push_back(ring_current);
        frame_in_cycle[ring_current.id] = cycle;
        ring_position = 0;
      end
    end
    if (ring_position >= 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_position == 0 ? ring_current.command : ring_current.data[8 * (ring_position - 1) +: 8];
      ring_position++;
      if (ring_position == 5) begin
        ring_position = -1;
        ring_gap = 1;
      end
    end
    -> ring_tick_done;
  end

  function automatic int ring_post(logic [7:0] command, logic [31:0] data);
    frame_t frame;
    frame.command = command;
    frame.data = data;
    frame.id = next_frame_id++;
    ring_todo.push_back(frame);
    return frame.id;
  endfunction

  task automatic ring_wait(int id, output logic [31:0] result);
    longint deadline;
    deadline = ring_cycle + 400;
    while (!frame_result.exists(id)) begin
      @(ring_tick_done);
      if (ring_cycle > deadline)
        fail($sformatf("ring frame %0d never came out of ring_out", id));
    end
    result = frame_result[id];
  endtask

  task automatic ring_read(logic [6:0] address, output logic [31:0] value);
    ring_wait(ring_post({1'b0, address}, '0), value);
  endtask

  task automatic ring_write(logic [6:0] address, logic [31:0] value);
    logic [31:0] echo;
    ring_wait(ring_post({1'b1, address}, value), echo);
  endtask

  // ---------------------------------------------------------------------------
  // Helpers

  task automatic step(longint count = 1);
    for (longint i = 0; i < count; i++)
      @(tick_done);
  endtask

  task automatic wait_until(longint when);
    while (cycle < when)
      @(tick_done);
  endtask

  task automatic wait_updates();
    while (update_queue.size() != 0 || update_valid === 1'b1)
      @(tick_done);
  endtask

  task automatic wait_directed();
    while (directed[0].size() != 0 || directed[1].size() != 0 || lookup_valid[0] === 1'b1 ||
           lookup_valid[1] === 1'b1 || inflight[0].size() != 0 || inflight[1].size() != 0)
      @(tick_done);
  endtask

  // Every accepted update is visible after this
  task automatic settle();
    wait_updates();
    wait_until(last_update_cycle + VISIBLE_AFTER + 2);
  endtask

  function automatic void push_update(logic [1:0] op, key_t key, int way, int dest_way = 0);
    update_t update;
    update.op = op;
    update.key = key;
    update.action = rng.action();
    update.way = 3'(way);
    update.dest_way = 3'(dest_way);
    update_queue.push_back(update);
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

  function automatic key_t key_at(int bank, int row);
    return rng.key_in(RESET_SEED, bucket_at(bank, row));
  endfunction

  // Fillers use the upper half of the rows, where no word is flipped
  function automatic key_t filler_key(int bank);
    int row;
    row = 128 + rng.below(128);
    return key_at(bank, row);
  endfunction

  function automatic void inject(int bank, int way, int row, int bit_index);
    logic [127:0] mask;
    mask = '0;
    mask[bit_index] = 1'b1;
    sram_fault_pkg::inject(bank, way, row, mask);
  endfunction

  function automatic longint largest(longint values [$]);
    longint most;
    most = 0;
    foreach (values[i])
      if (values[i] > most)
        most = values[i];
    return most;
  endfunction

  function automatic longint longest_from(int first);
    longint most;
    most = 0;
    for (int i = first; i < latencies.size(); i++)
      if (latencies[i] > most)
        most = latencies[i];
    return most;
  endfunction

  function automatic int count_over(longint values [$], longint limit);
    int over;
    over = 0;
    foreach (values[i])
      if (values[i] > limit)
        over++;
    return over;
  endfunction

  function automatic void start_phase(string label, longint seed);
    $display("[%0d] %s", cycle, label);
    rng = new(seed);
    latencies.delete();
    clean_latencies.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  task automatic wait_ready();
    longint deadline;
    deadline = cycle + READY_AFTER_RESET;
    while (!(lookup_ready[0] === 1'b1 && lookup_ready[1] === 1'b1 && update_ready === 1'b1)) begin
      if (cycle > deadline)
        fail($sformatf("ready not up %0d cycles after rst_n rose", READY_AFTER_RESET));
      @(tick_done);
    end
    ready_cycle = cycle;
  endtask

  // The pin moves a quarter cycle after the tick, before the next rising edge
  task automatic core_reset_assert();
    @(tick_done);
    #0.25ns;
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
  endtask

  task automatic core_reset_release();
    @(tick_done);
    #0.25ns;
    rst_n = 1'b1;
    model.clear(cycle);
    inflight[0].delete();
    inflight[1].delete();
  endtask

  task automatic core_reset(longint hold);
    core_reset_assert();
    step(hold);
    core_reset_release();
    wait_ready();
  endtask

  task automatic power_on();
    model = new();
    rng = new(64'h6b6e_6f77_6e00_0001);
    #0.25ns;
    if ($realtime != 0.25ns)
      fail("time precision is coarser than 1 ps");
    step(20);
    @(ring_tick_done);
    #2.5ns;
    ring_rst_n = 1'b1;
    ring_release_edge = ring_cycle;
    core_reset_release();
    wait_ready();
    armed = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Latency checks

  typedef struct {
    string label;
    longint longest;
    longint held;
    int over;
    int count;
  } latency_figure_t;

  function automatic latency_figure_t latency_figure(string label);
    latency_figure_t figure;
    figure.label = label;
    figure.longest = largest(latencies);
    figure.held = largest(clean_latencies) - UNSTALLED;
    figure.over = count_over(latencies, LATENCY_LIMIT);
    figure.count = latencies.size();
    $display("%s: %0d lookups, longest %0d cycles, %0d over %0d, most slots held %0d", label, figure.count,
             figure.longest, figure.over, LATENCY_LIMIT, figure.held);
    if (figure.count == 0)
      fail($sformatf("%s: no lookup was checked", label));
    return figure;
  endfunction

  // Bad inputs for the checks: one slot of stall allowed instead of two. The
  // controls hold lookups for two slots, so both checks must fail on them.
  localparam longint SELFTEST_BUDGET = 1;

  function automatic bit selftest_latency(string label);
    bit caught;
    caught = count_over(latencies, UNSTALLED + SELFTEST_BUDGET) != 0;
    $display("SELFTEST %s: the latency check with the bound at %0d cycles %s", label, UNSTALLED + SELFTEST_BUDGET,
             caught ? "fails as it must" : "passes, so it cannot fail");
    return caught;
  endfunction

  function automatic bit selftest_budget(string label);
    bit caught;
    caught = count_over(clean_latencies, UNSTALLED + SELFTEST_BUDGET) != 0;
    $display("SELFTEST %s: the budget check at %0d slot %s", label, SELFTEST_BUDGET,
             caught ? "fails as it must" : "passes, so it cannot fail");
    return caught;
  endfunction

  // ---------------------------------------------------------------------------
  // CE-5 with a lookup offered in every cycle after the flagged ones, on the
  // main testbench's keys and sweep. The update's read goes before the filler
  // on pipe 0 reaches bank X, and its pending write then waits behind the
  // filler for a forced slot, which some of the runs put just before the
  // first replay.

  localparam int CE5_RUNS = 18;
  localparam int CE5_STREAM = 12;

  task automatic run_ce5(bit forced, bit second_flip);
    key_t first [CE5_RUNS];
    key_t second [CE5_RUNS];
    key_t written;
    key_t third;
    int bank;
    int length;
    int lead;
    int from;
    for (int i = 0; i < CE5_RUNS; i++) begin
      bank = (3 * i + 1) % 8;
      first[i] = key_at(bank, 10 + i);
      second[i] = key_at(bank, 30 + i);
      push_update(OP_INSERT, first[i], 0);
      push_update(OP_INSERT, second[i], 0);
    end
    settle();
    latencies.delete();
    clean_latencies.delete();
    for (int i = 0; i < CE5_RUNS; i++) begin
      bank = (3 * i + 1) % 8;
      length = 10 + i % 9;
      lead = 1 + 2 * (i / 9);
      inject(bank, 0, 10 + i, 60 + i);
      if (second_flip)
        inject(bank, 0, 30 + i, 70 + i);
      step(2);

      // Keys are drawn in every variant, so the filler stays the same
      written = key_at(bank, 50 + i);
      third = key_at(bank, 50 + i);
      if (forced) begin
        push_update(OP_INSERT, written, 1);
        wait_updates();
      end
      step(longint'(lead));

      from = latencies.size();
      for (int slot = 0; slot < length; slot++)
        offer(0, filler_key(bank));
      offer(0, first[i]);
      offer(0, second[i]);
      offer(0, third);
      for (int slot = 0; slot < CE5_STREAM; slot++)
        offer(0, filler_key(bank));
      wait_directed();
      $display("run %0d, bank %0d, filler %0d cycles, lead %0d: longest lookup %0d cycles", i, bank, length, lead,
               longest_from(from));
      step(30);
    end
  endtask

  task automatic test_ce5();
    latency_figure_t measured;
    latency_figure_t unforced;
    latency_figure_t single;
    bit caught;
    bit broken;
    bit pass;
    start_phase("CE-5 with a lookup in every cycle after the flagged ones", 64'h0ce5);
    run_ce5(1, 1);
    measured = latency_figure("measured");

    core_reset(10);
    start_phase("control without the forced slot", 64'h0ce5);
    run_ce5(0, 1);
    unforced = latency_figure("control without the forced slot");
    caught = selftest_latency("control without the forced slot");

    core_reset(10);
    start_phase("control with one flipped row", 64'h0ce5);
    run_ce5(1, 0);
    single = latency_figure("control with one flipped row");
    caught = selftest_latency("control with one flipped row") && caught;

    broken = unforced.over != 0 || single.over != 0 || !caught;
    pass = measured.over == 0 && !broken;
    $display("RESULT ce5_full_rate %s: longest lookup %0d cycles, bound %0d (%0d of %0d lookups over); controls %0d cycles without the forced slot and %0d with one flipped row%s",
             pass ? "PASS" : "FAIL", measured.longest, LATENCY_LIMIT, measured.over, measured.count,
             unforced.longest, single.longest, broken ? ", CONTROL BROKEN" : "");
  endtask

  // ---------------------------------------------------------------------------
  // Two flipped words, after the pipeline model's two-flip run. A move reads
  // the flipped way 0 of bank X row r and is replayed. Its data is not
  // forwarded before the replay, so lookup A of that row, issued a few slots
  // after the move's read, is flagged on the same word. In the same slot
  // pipe 1 looks up row r2 of bank X, is rebuilt over the flipped way 0 of
  // bank Z row r2 and is flagged too. Both pipes then offer a lookup in every
  // cycle. The sweep moves the pair from one to four slots after the move's
  // read, over three filler lengths, and each run uses rows of its own.

  localparam int FLIP_LENGTHS = 3;
  localparam int FLIP_GAPS = 4;
  localparam int FLIP_RUNS = FLIP_LENGTHS * FLIP_GAPS;
  localparam int FLIP_STREAM = 12;

  task automatic run_two_flips(bit second_flip);
    key_t first [FLIP_RUNS];
    key_t second [FLIP_RUNS];
    int bank;
    int other;
    int length;
    int gap;
    int from;
    for (int i = 0; i < FLIP_RUNS; i++) begin
      bank = (3 * i + 2) % 8;
      first[i] = key_at(bank, 10 + i);
      second[i] = key_at(bank, 40 + i);
      push_update(OP_INSERT, first[i], 0);
      push_update(OP_INSERT, second[i], 0);
    end
    settle();
    latencies.delete();
    clean_latencies.delete();
    for (int i = 0; i < FLIP_RUNS; i++) begin
      bank = (3 * i + 2) % 8;
      other = (bank + 3) % 8;
      length = 4 + 3 * (i / FLIP_GAPS);
      gap = 1 + i % FLIP_GAPS;
      inject(bank, 0, 10 + i, 50 + i);
      if (second_flip)
        inject(other, 0, 40 + i, 80 + i);
      step(4);

      // The filler holds bank X until the move is waiting, and the slot
      // after it leaves bank X and the parity bank free for the move's read
      push_update(OP_MOVE, first[i], 0, 1);
      from = latencies.size();
      for (int slot = 0; slot < length; slot++) begin
        offer(0, filler_key(bank));
        skip(1);
      end
      skip(0);
      skip(1);
      for (int slot = 1; slot < gap; slot++) begin
        offer(0, filler_key((bank + 1) % 8));
        skip(1);
      end
      offer(0, first[i]);
      offer(1, second[i]);
      for (int slot = 0; slot < FLIP_STREAM; slot++) begin
        offer(0, filler_key((bank + 5) % 8));
        offer(1, filler_key((bank + 6) % 8));
      end
      wait_directed();
      $display("run %0d, bank %0d, filler %0d cycles, pair at gap + %0d: longest lookup %0d cycles", i, bank,
               length, gap, longest_from(from));
      step(30);
    end
  endtask

  task automatic test_two_flips();
    latency_figure_t measured;
    latency_figure_t single;
    bit caught;
    bit broken;
    bit pass;
    start_phase("two flipped words, a replayed move and two lookups flagged in one slot", 64'h2f11);
    run_two_flips(1);
    measured = latency_figure("measured");

    core_reset(10);
    start_phase("control with one flipped word", 64'h2f11);
    run_two_flips(0);
    single = latency_figure("control with one flipped word");
    caught = selftest_latency("control with one flipped word");
    caught = selftest_budget("control with one flipped word") && caught;

    broken = single.over != 0 || single.held > STALL_BUDGET || !caught;
    pass = measured.over == 0 && measured.held <= STALL_BUDGET && !broken;
    $display("RESULT two_flips %s: longest lookup %0d cycles, bound %0d (%0d of %0d lookups over); most slots held %0d, budget %0d; control with one flipped word %0d cycles and %0d slots%s",
             pass ? "PASS" : "FAIL", measured.longest, LATENCY_LIMIT, measured.over, measured.count, measured.held,
             STALL_BUDGET, single.longest, single.held, broken ? ", CONTROL BROKEN" : "");
  endtask

  // ---------------------------------------------------------------------------
  // Counters after a core reset. The core's counts are zero from RESET_ACTS
  // cycles after rst_n falls until the first counted event after ready, and a
  // read returns a count at most COUNTER_AGE cycles old. A read counts as in
  // that window when its frame enters ring_in COUNTER_AGE + RESET_ACTS cycles
  // or more after rst_n fell and its last byte has left ring_out before ready
  // rises. The runs sweep the moment of the reset over the counter crossing's
  // handshake, and the first read over the six ring cycles of a frame.

  localparam int COUNTER_RUNS = 12;
  localparam int COUNTER_READS = 5;
  localparam longint COUNTER_HOLD = 200;

  typedef enum {SCRUB_COUNTS, ERROR_COUNTS} counter_case_t;

  counter_case_t counter_case = SCRUB_COUNTS;
  logic [6:0] counter_registers [2];

  typedef struct {
    int run;
    logic [6:0] address;
    logic [31:0] value;
    bit in_window;
  } counter_read_t;

  counter_read_t counter_reads [$];

  task automatic read_counters(output logic [31:0] values [2]);
    ring_read(counter_registers[0], values[0]);
    ring_read(counter_registers[1], values[1]);
  endtask

  // Both registers nonzero and moved on from the values before the events
  task automatic wait_counts(logic [31:0] earlier [2]);
    logic [31:0] values [2];
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_counters(values);
      if (values[0] != 0 && values[1] != 0 && values[0] != earlier[0] && values[1] != earlier[1])
        return;
    end
    fail($sformatf("registers 0x%02h and 0x%02h still read %0d and %0d (%0d and %0d before)", counter_registers[0],
                   counter_registers[1], values[0], values[1], earlier[0], earlier[1]));
  endtask

  // Direct errors and rebuild failures
  localparam int FLIPPED_LOOKUPS = 3;
  localparam int LOST_LOOKUPS = 2;

  task automatic make_errors(int run);
    key_t flipped;
    key_t lost;
    int bank;
    int other;
    bank = (3 * run + 1) % 8;
    other = (bank + 3) % 8;
    flipped = key_at(bank, 10 + run);
    lost = key_at(other, 40 + run);
    push_update(OP_INSERT, flipped, 0);
    push_update(OP_INSERT, lost, 0);
    settle();

    // The second bucket is lost, its way 0 word flipped in its own bank and in
    // the parity bank
    inject(bank, 0, 10 + run, 30 + run);
    inject(other, 0, 40 + run, 60 + run);
    inject(sram_fault_pkg::PARITY_BANK, 0, 40 + run, 90 + run);
    step(2);

    for (int k = 0; k < FLIPPED_LOOKUPS; k++) begin
      offer(0, flipped);
      repeat (4)
        skip(0);
    end
    for (int k = 0; k < LOST_LOOKUPS; k++) begin
      offer(1, lost);
      repeat (4)
        skip(1);
    end
    wait_directed();
  endtask

  task automatic raise_counts(int run);
    logic [31:0] earlier [2];
    earlier = '{32'h0, 32'h0};
    if (counter_case == ERROR_COUNTS) begin
      read_counters(earlier);
      make_errors(run);
    end
    wait_counts(earlier);
  endtask

  task automatic run_counters(bit with_reset);
    int ids [COUNTER_READS];
    logic [6:0] address [COUNTER_READS];
    longint fall;
    logic [31:0] value;
    counter_read_t read;
    counter_reads.delete();
    for (int i = 0; i < COUNTER_RUNS; i++) begin
      raise_counts(i);
      step(longint'(7 * i));

      // Reset, or the same moment without one
      fall = cycle + 1;
      if (with_reset) begin
        core_reset_assert();
        fall = reset_fall_cycle;
      end
      wait_until(fall + COUNTER_AGE + RESET_ACTS);
      repeat (i % 6)
        @(ring_tick_done);
      for (int k = 0; k < COUNTER_READS; k++) begin
        address[k] = counter_registers[k % 2];
        ids[k] = ring_post({1'b0, address[k]}, '0);
      end

      // The scrubber's walk starts again at row 0 once ready rises, so the
      // flipped word goes in before it reaches row 3
      if (with_reset) begin
        wait_until(fall + COUNTER_HOLD);
        core_reset_release();
        wait_ready();
        if (counter_case == SCRUB_COUNTS)
          inject(1, 0, 3, 21 + i);
      end

      for (int k = 0; k < COUNTER_READS; k++) begin
        ring_wait(ids[k], value);
        read.run = i;
        read.address = address[k];
        read.value = value;
        read.in_window = frame_in_cycle[ids[k]] >= fall + COUNTER_AGE + RESET_ACTS &&
                         (!with_reset || frame_out_cycle[ids[k]] <= ready_cycle);
        counter_reads.push_back(read);
        $display("run %0d read %0d: register 0x%02h reads %0d, frame in %0d and out %0d cycles after %s%s",
                 i, k, address[k], value, frame_in_cycle[ids[k]] - fall, frame_out_cycle[ids[k]] - fall,
                 with_reset ? $sformatf("rst_n fell (ready at %0d)", ready_cycle - fall) : "the same moment",
                 read.in_window ? "" : ", outside the window");
      end
      step(100);
    end
  endtask

  typedef struct {
    int checked;
    int nonzero;
    int runs;
    logic [31:0] largest;
  } read_figure_t;

  // Reads in the window, of one register or of both
  function automatic read_figure_t read_figure(int slot = -1);
    read_figure_t figure;
    bit run_seen [COUNTER_RUNS];
    figure = '{0, 0, 0, 32'h0};
    foreach (run_seen[i])
      run_seen[i] = 0;
    foreach (counter_reads[i]) begin
      if (!counter_reads[i].in_window)
        continue;
      if (slot >= 0 && counter_reads[i].address != counter_registers[slot])
        continue;
      figure.checked++;
      if (counter_reads[i].value == 0)
        continue;
      figure.nonzero++;
      if (!run_seen[counter_reads[i].run])
        figure.runs++;
      run_seen[counter_reads[i].run] = 1;
      if (counter_reads[i].value > figure.largest)
        figure.largest = counter_reads[i].value;
    end
    return figure;
  endfunction

  // Without a reset each register only grows over the run
  function automatic bit counts_rise();
    logic [31:0] last [2];
    int slot;
    last = '{32'h0, 32'h0};
    foreach (counter_reads[i]) begin
      slot = counter_reads[i].address == counter_registers[0] ? 0 : 1;
      if (counter_reads[i].value == 0 || counter_reads[i].value < last[slot])
        return 0;
      last[slot] = counter_reads[i].value;
    end
    return 1;
  endfunction

  function automatic void show_registers(string label);
    read_figure_t figure;
    for (int slot = 0; slot < 2; slot++) begin
      figure = read_figure(slot);
      $display("%s: register 0x%02h, %0d of %0d reads in the window nonzero, in %0d runs, largest %0d", label,
               counter_registers[slot], figure.nonzero, figure.checked, figure.runs, figure.largest);
    end
  endfunction

  // The measured runs with the reset, then the control without it
  task automatic check_counters(string name, longint seed);
    read_figure_t measured;
    read_figure_t control;
    bit rising;
    bit broken;
    bit pass;
    run_counters(1);
    measured = read_figure();
    $display("measured: %0d of %0d reads in the window are nonzero, in %0d of %0d resets, largest %0d", measured.nonzero,
             measured.checked, measured.runs, COUNTER_RUNS, measured.largest);
    show_registers("measured");

    start_phase("control without the core reset", seed);
    run_counters(0);
    rising = counts_rise();
    control = read_figure();
    show_registers("control");
    $display("control without the core reset: the counts %s", rising ? "are nonzero and rise" : "do NOT rise");
    $display("SELFTEST control without the core reset: the zero check %s (%0d of %0d reads nonzero)",
             control.nonzero != 0 ? "fails as it must" : "passes, so it cannot fail", control.nonzero, control.checked);

    broken = !rising || control.nonzero == 0 || measured.checked == 0;
    pass = measured.nonzero == 0 && !broken;
    $display("RESULT %s %s: %0d of %0d counter reads after the core reset are nonzero (%0d of %0d resets, up to %0d), bound 0; control without the reset reads %s%s",
             name, pass ? "PASS" : "FAIL", measured.nonzero, measured.checked, measured.runs, COUNTER_RUNS,
             measured.largest, rising ? "rising counts" : "no rising counts", broken ? ", CONTROL BROKEN" : "");
  endtask

  // Scrubber counters (final revision)
  task automatic test_scrub_reset();
    start_phase("scrubber counters read over the ring after a core reset", 64'h5c4b);
    counter_case = SCRUB_COUNTS;
    counter_registers = '{REG_SCRUB_ROWS, REG_SCRUB_REPAIRS};
    inject(1, 0, 3, 20);
    ring_write(REG_ENABLE, 32'h0000_000f);
    step(COUNTER_AGE + 10);
    check_counters("scrub_reset", 64'h5c4b);
  endtask

  // Error counters, raised in every run by lookups of a bucket with a flipped
  // word and of a lost bucket. The table is emptied by each reset, so the
  // rows are filled and flipped again after ready.
  task automatic test_counter_reset();
    start_phase("error counters read over the ring after a core reset", 64'hc0de);
    counter_case = ERROR_COUNTS;
    counter_registers = '{REG_DIRECT_ERRORS, REG_REBUILD_FAILURES};
    check_counters("counter_reset", 64'hc0de);
  endtask

  // ---------------------------------------------------------------------------
  // Update order across buckets. A move in bucket A is followed 1, 3 or 5
  // cycles later by an insert or a clear in bucket B, in the next bank and
  // another row. In even cycles one pipe looks up the key that the move
  // overwrites and the other pipe the moved key, and in odd cycles the
  // second pipe looks up B, so each bank is left free every other cycle for
  // the updates. Once a lookup has seen the update of B, every lookup
  // accepted after it must see the move. The same runs are made again with
  // the move's source read failing parity, on A's way 0 word or on the
  // parity bank's word of that row and way, so that the read is replayed.

  localparam int ORDER_RUNS = 24;
  localparam int ORDER_STREAM = 40;
  localparam int ORDER_LATE = 19;
  localparam int ORDER_GAPS [3] = '{1, 3, 5};

  typedef enum {ORDER_CLEAN, ORDER_SOURCE, ORDER_PARITY} order_fault_t;

  // First rows of A and B in the clean runs, the source runs and the parity runs
  localparam int ORDER_MOVE_ROWS [3] = '{16, 40, 88};
  localparam int ORDER_OTHER_ROWS [3] = '{64, 160, 184};

  // The bucket an update changed and the model's snapshot just after it
  typedef struct {
    int bucket;
    int index;
    longint accepted;
  } change_t;

  typedef struct {
    int pairs;
    int reordered;
    longint first_after;
    longint last_before;
  } order_figure_t;

  typedef struct {
    int pairs;
    int reordered;
    int runs;
    int caught;
  } order_total_t;

  // The flip is made two cycles after the move is accepted and lands at the
  // next edge, after that edge's read, so a lookup that meets it is replayed
  // after the move's read. A flip that lookups meet earlier is the case of
  // update_starvation.
  localparam longint FLIP_AFTER_MOVE = 2;

  int flipped_bank = -1;
  int flipped_row = 0;
  int flipped_bit = 0;
  int move_bank = 0;
  int other_bank = 0;
  bit was_flipped = 0;
  longint move_read = -1;
  bit move_read_flipped = 0;

  function automatic bit way0_read(int bank);
    return sram_fault_pkg::macro_ce[bank][0] === 1'b1 && sram_fault_pkg::macro_we[bank][0] === 1'b0;
  endfunction

  // The move's read is the first edge after its acceptance at which way 0 of
  // A's bank and of the parity bank are read while a bank other than A's and
  // B's is idle. A lookup replay of A reads every bank but A's, and B's read
  // comes after the move's. A fault is applied after the read of its edge, so
  // the word read is the one seen at the tick before.
  function automatic void follow_move();
    bit idle;
    if (flipped_bank < 0 || last_move_cycle < 0)
      return;
    if (cycle == last_move_cycle + FLIP_AFTER_MOVE)
      inject(flipped_bank, 0, flipped_row, flipped_bit);
    if (move_read < 0 && cycle > last_move_cycle && way0_read(move_bank) &&
        way0_read(sram_fault_pkg::PARITY_BANK)) begin
      idle = 0;
      for (int bank = 0; bank < MODEL_BANKS; bank++)
        if (bank != move_bank && bank != other_bank && !way0_read(bank))
          idle = 1;
      if (idle) begin
        move_read = cycle;
        move_read_flipped = was_flipped;
      end
    end
    was_flipped = sram_fault_pkg::word_corrupted(flipped_bank, 0, flipped_row);
  endfunction

  function automatic change_t last_change(key_t key);
    change_t change;
    change.bucket = bucket_of(RESET_SEED, key);
    change.index = model.last_index(change.bucket);
    change.accepted = model.history[change.bucket][change.index].cycle;
    return change;
  endfunction

  // 1 when the result shows the bucket after the change and 0 when it shows
  // it before, -1 for another bucket or a key that reads the same either way
  function automatic int sees(observed_t item, change_t change);
    answer_t earlier;
    answer_t later;
    if (bucket_of(RESET_SEED, item.key) != change.bucket)
      return -1;
    earlier = model.answer_of(change.bucket, change.index - 1, item.key);
    later = model.answer_of(change.bucket, change.index, item.key);
    if (earlier.hit == later.hit && earlier.action == later.action)
      return -1;
    if (item.hit == later.hit && item.action == later.action)
      return 1;
    if (item.hit == earlier.hit && item.action == earlier.action)
      return 0;
    return -1;
  endfunction

  // Pairs of a lookup that saw the second change and a lookup accepted later
  // that tells whether the first change was in effect
  function automatic order_figure_t order_figure(observed_t list [$], change_t first, change_t second);
    order_figure_t figure;
    int state;
    figure = '{0, 0, -1, -1};
    foreach (list[x]) begin
      if (sees(list[x], second) == 1 && (figure.first_after < 0 || list[x].accepted < figure.first_after))
        figure.first_after = list[x].accepted;
      if (sees(list[x], first) == 0 && list[x].accepted > figure.last_before)
        figure.last_before = list[x].accepted;
      if (sees(list[x], second) != 1)
        continue;
      foreach (list[y]) begin
        if (list[y].accepted <= list[x].accepted)
          continue;
        state = sees(list[y], first);
        if (state >= 0)
          figure.pairs++;
        if (state == 0)
          figure.reordered++;
      end
    end
    return figure;
  endfunction

  // A copy of the results in which the earliest lookup of the overwritten
  // key after the second change gets its answer from before the move
  function automatic bit selftest_order(observed_t list [$], change_t first, change_t second);
    observed_t bad [$];
    order_figure_t figure;
    answer_t earlier;
    int target;
    bad = list;
    figure = order_figure(bad, first, second);
    target = -1;
    foreach (bad[i])
      if (figure.first_after >= 0 && bad[i].accepted > figure.first_after && sees(bad[i], first) == 1 &&
          (target < 0 || bad[i].accepted < bad[target].accepted))
        target = i;
    if (target < 0)
      return 0;
    earlier = model.answer_of(first.bucket, first.index - 1, bad[target].key);
    bad[target].hit = earlier.hit;
    bad[target].action = earlier.action;
    figure = order_figure(bad, first, second);
    return figure.reordered != 0;
  endfunction

  function automatic longint since(longint when, longint origin);
    return when < 0 ? -1 : when - origin;
  endfunction

  // The second update is an insert in runs 0 to 11 and a clear of a filled
  // way in runs 12 to 23. In each half, runs 6 to 11 start the move one cycle
  // later in the lookup stream, and runs 3 to 5 and 9 to 11 swap the pipes.
  task automatic run_update_order(bit late, order_fault_t fault, output order_total_t total);
    key_t moved [ORDER_RUNS];
    key_t overwritten [ORDER_RUNS];
    key_t other [ORDER_RUNS];
    change_t first;
    change_t second;
    order_figure_t figure;
    int bank;
    int row;
    int pipe;
    int gap;
    int lead;
    bit clear;
    bit caught;
    total = '{0, 0, 0, 0};
    for (int i = 0; i < ORDER_RUNS; i++) begin
      bank = (2 + 5 * i) % 8;
      moved[i] = key_at(bank, ORDER_MOVE_ROWS[fault] + i);
      overwritten[i] = key_at(bank, ORDER_MOVE_ROWS[fault] + i);
      other[i] = key_at((bank + 1) % 8, ORDER_OTHER_ROWS[fault] + i);
      push_update(OP_INSERT, moved[i], 0);
      push_update(OP_INSERT, overwritten[i], 2);
      if (i >= ORDER_RUNS / 2)
        push_update(OP_INSERT, other[i], 1);
    end
    settle();

    for (int i = 0; i < ORDER_RUNS; i++) begin
      bank = (2 + 5 * i) % 8;
      row = ORDER_MOVE_ROWS[fault] + i;
      clear = i >= ORDER_RUNS / 2;
      lead = 2 + (i / 6) % 2;
      pipe = (i / 3) % 2;
      gap = ORDER_GAPS[i % 3] + (late ? ORDER_LATE : 0);
      observed.delete();
      keep_observed = 1;
      for (int slot = 0; slot < ORDER_STREAM; slot += 2) begin
        offer(pipe, overwritten[i]);
        offer(1 - pipe, moved[i]);
        skip(pipe);
        offer(1 - pipe, other[i]);
      end
      step(longint'(lead));

      if (fault != ORDER_CLEAN) begin
        flipped_bank = fault == ORDER_SOURCE ? bank : sram_fault_pkg::PARITY_BANK;
        flipped_row = row;
        flipped_bit = 40 + i + (fault == ORDER_PARITY ? 32 : 0);
        move_bank = bank;
        other_bank = (bank + 1) % 8;
        move_read = -1;
        last_move_cycle = -1;
      end

      // update_ready is low two cycles after the move in this traffic, so
      // the sweep takes odd gaps
      push_update(OP_MOVE, moved[i], 0, 2);
      if (gap == 1)
        push_update(clear ? OP_CLEAR : OP_INSERT, other[i], 1);
      wait_updates();
      if (gap > 1) begin
        step(longint'(gap - 2));
        push_update(clear ? OP_CLEAR : OP_INSERT, other[i], 1);
        wait_updates();
      end
      first = last_change(moved[i]);
      second = last_change(other[i]);
      if (second.accepted - first.accepted != gap)
        fail($sformatf("run %0d: second update accepted %0d cycles after the move, not %0d", i,
                       second.accepted - first.accepted, gap));
      wait_directed();
      keep_observed = 0;
      if (fault != ORDER_CLEAN && !(move_read >= 0 && move_read_flipped))
        fail($sformatf("run %0d: the move's read %s", i,
                       move_read < 0 ? "was not seen" : $sformatf("at +%0d found the word intact", move_read - first.accepted)));

      figure = order_figure(observed, first, second);
      total.pairs += figure.pairs;
      total.reordered += figure.reordered;
      if (figure.reordered != 0)
        total.runs++;
      caught = late && selftest_order(observed, first, second);
      if (caught)
        total.caught++;
      $display("%srun %0d%s, move in bank %0d row 0x%02h at +%0d in the stream, overwritten key on pipe %0d, %s of bank %0d row 0x%02h at +%0d: first lookup after the %s at +%0d, last lookup before the move at +%0d, %0d of %0d pairs reordered%s",
               fault == ORDER_SOURCE ? "source flip " : fault == ORDER_PARITY ? "parity flip " : "", i,
               fault == ORDER_CLEAN ? "" : $sformatf(" (move read at +%0d)", move_read - first.accepted), bank,
               row_of(first.bucket), lead, pipe, clear ? "clear" : "insert", (bank + 1) % 8, row_of(second.bucket),
               gap, clear ? "clear" : "insert", since(figure.first_after, first.accepted),
               since(figure.last_before, first.accepted), figure.reordered, figure.pairs,
               !late ? "" : caught ? ", fabricated reordering caught" : ", fabricated reordering NOT caught");
      settle();
    end
    flipped_bank = -1;
  endtask

  function automatic void add_order(ref order_total_t sum, input order_total_t part);
    sum.pairs += part.pairs;
    sum.reordered += part.reordered;
    sum.runs += part.runs;
    sum.caught += part.caught;
  endfunction

  // Clean runs, then the runs with the source entry and with the parity entry
  // flipped. Each kind of run must give pairs to check.
  task automatic run_order_phase(bit late, output order_total_t clean, output order_total_t replayed,
                                 output bit empty);
    order_total_t part;
    string kind;
    run_update_order(late, ORDER_CLEAN, clean);
    empty = clean.pairs == 0;
    replayed = '{0, 0, 0, 0};
    for (int fault = ORDER_SOURCE; fault <= ORDER_PARITY; fault++) begin
      run_update_order(late, order_fault_t'(fault), part);
      kind = fault == ORDER_SOURCE ? "source entry" : "parity entry";
      $display("%s with the %s flipped: %0d of %0d lookup pairs reordered, in %0d of %0d runs",
               late ? "control" : "measured", kind, part.reordered, part.pairs, part.runs, ORDER_RUNS);
      add_order(replayed, part);
      if (part.pairs == 0)
        empty = 1;
    end
  endtask

  task automatic test_update_order();
    order_total_t clean;
    order_total_t replayed;
    order_total_t late_clean;
    order_total_t late_replayed;
    bit empty;
    bit late_empty;
    int caught;
    bit broken;
    bit pass;
    start_phase("a move, then an update of another bucket 1, 3 or 5 cycles later", 64'h0de5);
    run_order_phase(0, clean, replayed, empty);
    $display("measured: %0d of %0d lookup pairs reordered, in %0d of %0d runs, and %0d of %0d in %0d of %0d runs with the move's read replayed",
             clean.reordered, clean.pairs, clean.runs, ORDER_RUNS, replayed.reordered, replayed.pairs, replayed.runs,
             2 * ORDER_RUNS);

    core_reset(10);
    start_phase("control with the second update 20 to 24 cycles after the move", 64'h0de5);
    run_order_phase(1, late_clean, late_replayed, late_empty);
    $display("control with the second update 20 to 24 cycles after the move: %0d of %0d lookup pairs reordered, and %0d of %0d with the move's read replayed",
             late_clean.reordered, late_clean.pairs, late_replayed.reordered, late_replayed.pairs);
    caught = late_clean.caught + late_replayed.caught;
    $display("SELFTEST control with the second update 20 to 24 cycles after the move: the order check on the results with one later lookup of the overwritten key answered as before the move %s (%0d of %0d runs)",
             caught == 3 * ORDER_RUNS ? "fails as it must" : "passes, so it cannot fail", caught, 3 * ORDER_RUNS);

    broken = late_clean.reordered != 0 || late_replayed.reordered != 0 || empty || late_empty ||
             caught != 3 * ORDER_RUNS;
    pass = clean.reordered == 0 && replayed.reordered == 0 && !broken;
    $display("RESULT update_order %s: %0d of %0d lookup pairs reordered, bound 0, in %0d of %0d runs, and %0d of %0d in %0d of %0d runs with the move's read replayed; control with the second update 20 to 24 cycles after the move %0d of %0d, and %0d of %0d with the replay%s",
             pass ? "PASS" : "FAIL", clean.reordered, clean.pairs, clean.runs, ORDER_RUNS, replayed.reordered,
             replayed.pairs, replayed.runs, 2 * ORDER_RUNS, late_clean.reordered, late_clean.pairs,
             late_replayed.reordered, late_replayed.pairs, broken ? ", CONTROL BROKEN" : "");
  endtask

  // ---------------------------------------------------------------------------
  // Update starvation behind joined lookups. The traffic of update_order runs
  // for 400 cycles, and way 0 of A's row in A's bank, the move's source, is
  // flipped a few cycles before the move's read. The first flagged lookup of
  // the row is replayed and the later ones join that replay, which costs no
  // slot (Bank group interface, Where requests meet). The move must then read
  // within the bound of the forced-slot row, and every lookup accepted 128
  // cycles or more after an update must see it (Bank group interface,
  // Updates).
  //
  // With a free slot the move reads d0 cycles after its acceptance, which we
  // take from the control with the word intact. Joins are not parity errors,
  // so only the first replay and the move's own replay can fall within 12
  // cycles. The forced-slot row then allows 16 cycles at the head of the
  // update queue and four slots more while a lookup has used its budget, and
  // a slot is one cycle, so the read must come by d0 + 20.

  localparam int STARVE_RUNS = 24;
  localparam int STARVE_STREAM = 400;
  localparam longint FORCED_WAIT = 16;
  localparam longint FORCED_DEFER = 4;
  localparam longint READ_MARGIN = FORCED_WAIT + FORCED_DEFER;

  // Rows that update_order leaves alone
  localparam int STARVE_MOVE_ROW = 112;
  localparam int STARVE_OTHER_ROW = 208;
  localparam int STARVE_BESIDE_ROW = 240;

  // Traffic beside the lookups of A: update_order's, a lookup of A's bank
  // at a row of its own in place of the moved key, or the same lookup two
  // banks on
  typedef enum {STARVE_ORDER, STARVE_REBUILD, STARVE_DIRECT} starve_traffic_t;

  // Run i lands the flip STARVE_AHEAD[i % 6] cycles before the edge of the
  // control's move read. One cycle ahead, the move's read is the first to
  // meet the word. A little earlier a lookup of A reads it first, and ten
  // cycles ahead is before the first lookup of A.
  localparam int STARVE_AHEAD [6] = '{1, 2, 3, 4, 6, 10};

  // Bound of the self-test of the read check, one cycle below the control
  localparam longint SELFTEST_MARGIN = -1;

  // Row of each macro's last access, kept by macro_row_probe
  int macro_row [sram_fault_pkg::MACRO_BANKS][sram_fault_pkg::MACRO_WAYS];

  bind fakeram_256x128 macro_row_probe row_probe (.clk(clk), .ce(ce_in), .addr(addr_in), .bank(bank), .way(way));

  int starved_bank = -1;
  int starved_other = 0;
  int starved_row = 0;
  int starved_bit = 0;
  longint starved_flip = -1;
  bit starved_was_flipped = 0;
  longint starved_read = -1;
  bit starved_read_flipped = 0;
  longint starved_lookup_met = -1;

  // Late lookups are counted for the move (0) and for B's update (1)
  typedef struct {
    longint read;
    bit read_flipped;
    longint lookup_met;
    longint landed;
    int told [2];
    int stale [2];
    longint first_seen;
    longint last_before;
    bit caught;
    longint longest;
    bit met;
    longint repair;
  } starve_figure_t;

  longint starve_reference [STARVE_RUNS];
  starve_figure_t starve_figures [2][STARVE_RUNS];

  function automatic bit row_read(int bank, int row);
    return way0_read(bank) && macro_row[bank][0] == row;
  endfunction

  // The move's read is the first edge after its acceptance at which way 0 of
  // A's bank and of the parity bank are read at A's row while a bank other
  // than A's and B's is idle. A direct lookup of A reads A's bank alone, and
  // a replay of A reads every bank but A's. Any other read of A's word while
  // it is flipped is a lookup meeting the flip.
  function automatic void follow_starved_move();
    bit idle;
    if (starved_bank < 0)
      return;
    if (cycle == starved_flip)
      inject(starved_bank, 0, starved_row, starved_bit);
    if (row_read(starved_bank, starved_row)) begin
      idle = 0;
      for (int bank = 0; bank < MODEL_BANKS; bank++)
        if (bank != starved_bank && bank != starved_other && !way0_read(bank))
          idle = 1;
      if (starved_read < 0 && last_move_cycle >= 0 && cycle > last_move_cycle && idle &&
          row_read(sram_fault_pkg::PARITY_BANK, starved_row)) begin
        starved_read = cycle;
        starved_read_flipped = starved_was_flipped;
      end else if (starved_was_flipped && starved_lookup_met < 0) begin
        starved_lookup_met = cycle;
      end
    end
    starved_was_flipped = sram_fault_pkg::word_corrupted(starved_bank, 0, starved_row);
  endfunction

  function automatic bit starve_clear(int run);
    return ((run % 6) + (run / 6)) % 2 == 1;
  endfunction

  // Lookups accepted VISIBLE_AFTER cycles or more after the change that tell
  // whether it is in effect, and those of them that saw the bucket before it
  function automatic void count_late(observed_t list [$], change_t change, output int told, output int stale);
    int state;
    told = 0;
    stale = 0;
    foreach (list[x]) begin
      if (list[x].accepted < change.accepted + VISIBLE_AFTER)
        continue;
      state = sees(list[x], change);
      if (state >= 0)
        told++;
      if (state == 0)
        stale++;
    end
  endfunction

  function automatic bit read_late(longint delay, longint reference, longint margin);
    return delay < 0 || delay > reference + margin;
  endfunction

  // A copy of the results in which the earliest late lookup that saw the
  // move gets its answer from before the move
  function automatic bit selftest_stale(observed_t list [$], change_t move);
    observed_t bad [$];
    answer_t earlier;
    int target;
    int told;
    int stale;
    bad = list;
    target = -1;
    foreach (bad[i])
      if (bad[i].accepted >= move.accepted + VISIBLE_AFTER && sees(bad[i], move) == 1 &&
          (target < 0 || bad[i].accepted < bad[target].accepted))
        target = i;
    if (target < 0)
      return 0;
    earlier = model.answer_of(move.bucket, move.index - 1, bad[target].key);
    bad[target].hit = earlier.hit;
    bad[target].action = earlier.action;
    count_late(bad, move, told, stale);
    return stale != 0;
  endfunction

  function automatic string offset(longint value, string none);
    return value < 0 ? none : $sformatf("+%0d", value);
  endfunction

  function automatic string signed_offset(longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic bit met_by_lookup(starve_figure_t figure);
    return figure.lookup_met >= 0 && (figure.read < 0 || figure.lookup_met < figure.read);
  endfunction

  // Runs 6 to 11 and 18 to 23 start the move one cycle later in the stream,
  // runs 12 to 23 swap the pipes, and B's update is an insert or a clear 1,
  // 3 or 5 cycles after the move
  task automatic run_update_starvation(bit flip, starve_traffic_t traffic = STARVE_ORDER);
    key_t moved [STARVE_RUNS];
    key_t overwritten [STARVE_RUNS];
    key_t other [STARVE_RUNS];
    key_t beside [STARVE_RUNS];
    change_t first;
    change_t second;
    starve_figure_t figure;
    int bank;
    int row;
    int pipe;
    int gap;
    int lead;
    bit clear;
    longint planned;
    longint since_move;
    string flip_note;
    string seen_note;
    string beside_note;
    int from;

    // Buckets A and B
    for (int i = 0; i < STARVE_RUNS; i++) begin
      bank = (2 + 5 * i) % 8;
      moved[i] = key_at(bank, STARVE_MOVE_ROW + i);
      overwritten[i] = key_at(bank, STARVE_MOVE_ROW + i);
      other[i] = key_at((bank + 1) % 8, STARVE_OTHER_ROW + i);
      push_update(OP_INSERT, moved[i], 0);
      push_update(OP_INSERT, overwritten[i], 2);
      if (starve_clear(i))
        push_update(OP_INSERT, other[i], 1);
    end

    // Drawn after the others, so that the keys and actions of update_order's
    // traffic stay as they are
    if (traffic != STARVE_ORDER)
      for (int i = 0; i < STARVE_RUNS; i++)
        beside[i] = key_at((2 + 5 * i + (traffic == STARVE_DIRECT ? 2 : 0)) % 8, STARVE_BESIDE_ROW - i);
    settle();

    for (int i = 0; i < STARVE_RUNS; i++) begin
      bank = (2 + 5 * i) % 8;
      row = STARVE_MOVE_ROW + i;
      lead = 2 + (i / 6) % 2;
      pipe = (i / 12) % 2;
      clear = starve_clear(i);
      gap = ORDER_GAPS[i % 3];

      // Lookup stream
      observed.delete();
      keep_observed = 1;
      stale_counted = 1;
      from = latencies.size();
      for (int slot = 0; slot < STARVE_STREAM; slot += 2) begin
        offer(pipe, overwritten[i]);
        if (traffic == STARVE_ORDER) begin
          offer(1 - pipe, moved[i]);
          skip(pipe);
        end else begin
          offer(1 - pipe, beside[i]);
          offer(pipe, overwritten[i]);
        end
        offer(1 - pipe, other[i]);
      end
      unwatch_words();
      watch_word(bank, 0, row);

      // The move is accepted at the second edge after it is queued, and a
      // flip due before now is made at once
      planned = cycle + lead + 2;
      starved_bank = bank;
      starved_other = (bank + 1) % 8;
      starved_row = row;
      starved_bit = 40 + i;
      starved_was_flipped = 0;
      starved_read = -1;
      starved_lookup_met = -1;
      starved_flip = -1;
      if (flip) begin
        starved_flip = planned + starve_reference[i] - STARVE_AHEAD[i % 6] - 1;
        if (starved_flip <= cycle) begin
          inject(bank, 0, row, starved_bit);
          starved_flip = cycle;
        end
      end
      last_move_cycle = -1;
      step(longint'(lead));

      // Move and B's update
      push_update(OP_MOVE, moved[i], 0, 2);
      if (gap == 1)
        push_update(clear ? OP_CLEAR : OP_INSERT, other[i], 1);
      wait_updates();
      if (gap > 1) begin
        step(longint'(gap - 2));
        push_update(clear ? OP_CLEAR : OP_INSERT, other[i], 1);
        wait_updates();
      end
      first = last_change(moved[i]);
      second = last_change(other[i]);
      wait_directed();
      keep_observed = 0;
      stale_counted = 0;

      // A move held to the end of the stream reads once the lookups stop
      step(VISIBLE_AFTER);
      starved_bank = -1;

      // Figures of the run
      figure.read = since(starved_read, first.accepted);
      figure.read_flipped = starved_read >= 0 && starved_read_flipped;
      figure.lookup_met = since(starved_lookup_met, first.accepted);
      figure.landed = flip ? starved_flip + 1 - first.accepted : 0;
      count_late(observed, first, figure.told[0], figure.stale[0]);
      count_late(observed, second, figure.told[1], figure.stale[1]);
      figure.first_seen = -1;
      figure.last_before = -1;
      foreach (observed[x]) begin
        since_move = observed[x].accepted - first.accepted;
        if (sees(observed[x], first) == 1 && (figure.first_seen < 0 || since_move < figure.first_seen))
          figure.first_seen = since_move;
        if (sees(observed[x], first) == 0 && since_move > figure.last_before)
          figure.last_before = since_move;
      end
      figure.caught = !flip && selftest_stale(observed, first);
      figure.longest = longest_from(from);
      figure.met = word_met(0);
      figure.repair = repair_delay(0);
      if (!flip)
        starve_reference[i] = figure.read;
      starve_figures[flip][i] = figure;

      // Run line
      flip_note = "";
      if (flip)
        flip_note = $sformatf(", word flipped at %s, %0d before the control's read, met first by %s",
                              signed_offset(figure.landed), STARVE_AHEAD[i % 6],
                              met_by_lookup(figure) ? $sformatf("a lookup at +%0d", figure.lookup_met) :
                              figure.read_flipped ? "the move's read" : "no read");
      seen_note = figure.first_seen < 0 ? "no lookup saw the move" :
                  $sformatf("first lookup seeing the move at +%0d", figure.first_seen);
      beside_note = "";
      if (traffic != STARVE_ORDER)
        beside_note = $sformatf(", longest lookup %0d cycles%s", figure.longest,
                                !flip ? "" : !figure.met ? ", flipped word never read" :
                                figure.repair < 0 ? ", word not repaired" :
                                $sformatf(", word repaired %0d cycles after its first flagged read", figure.repair));
      $display("%srun %0d, move in bank %0d row 0x%02h at +%0d in the stream, overwritten key on pipe %0d, %s of bank %0d row 0x%02h at +%0d%s: move read at %s%s, bound +%0d, %s, last lookup seeing the bucket before it at %s, late lookups of A seeing it before the move %0d of %0d, of B before its update %0d of %0d%s%s",
               flip ? "flip " : "control ", i, bank, row, lead, pipe, clear ? "clear" : "insert", (bank + 1) % 8,
               row_of(second.bucket), second.accepted - first.accepted, flip_note, offset(figure.read, "no edge"),
               figure.read_flipped ? " on the flipped word" : "", starve_reference[i] + READ_MARGIN, seen_note,
               offset(figure.last_before, "none"), figure.stale[0], figure.told[0], figure.stale[1], figure.told[1],
               beside_note,
               flip ? "" : figure.caught ? ", fabricated stale lookup caught" : ", fabricated stale lookup NOT caught");
      settle();
    end
  endtask

  typedef struct {
    longint largest_read;
    int unread;
    int over;
    int told [2];
    int stale [2];
    int stale_runs;
    longint latest_seen;
    int unseen;
    int untold;
    int held [2];
    int replayed [2];
    int caught;
  } starve_total_t;

  function automatic starve_total_t starve_total(bit flip);
    starve_total_t total;
    starve_figure_t figure;
    int pipe;
    total = '{0, 0, 0, '{0, 0}, '{0, 0}, 0, 0, 0, 0, '{0, 0}, '{0, 0}, 0};
    for (int i = 0; i < STARVE_RUNS; i++) begin
      figure = starve_figures[flip][i];
      pipe = (i / 12) % 2;
      if (figure.read < 0)
        total.unread++;
      if (figure.read > total.largest_read)
        total.largest_read = figure.read;
      if (read_late(figure.read, starve_reference[i], READ_MARGIN))
        total.over++;
      for (int kind = 0; kind < 2; kind++) begin
        total.told[kind] += figure.told[kind];
        total.stale[kind] += figure.stale[kind];
      end
      if (figure.stale[0] != 0 || figure.stale[1] != 0)
        total.stale_runs++;
      if (figure.first_seen < 0 || figure.first_seen >= VISIBLE_AFTER)
        total.unseen++;
      else if (figure.first_seen > total.latest_seen)
        total.latest_seen = figure.first_seen;
      if (figure.told[0] == 0 || figure.told[1] == 0)
        total.untold++;
      if (met_by_lookup(figure))
        total.held[pipe]++;
      if (figure.read_flipped)
        total.replayed[pipe]++;
      if (figure.caught)
        total.caught++;
    end
    return total;
  endfunction

  task automatic test_update_starvation();
    starve_total_t control;
    starve_total_t measured;
    int read_caught;
    bit covered;
    bit broken;
    bit pass;

    // Control and self-tests
    start_phase("control: the update_order traffic over 400 cycles with every word intact", 64'h57a4);
    run_update_starvation(0);
    control = starve_total(0);
    read_caught = 0;
    for (int i = 0; i < STARVE_RUNS; i++)
      if (starve_figures[0][i].read >= 0 && read_late(starve_figures[0][i].read, starve_reference[i], SELFTEST_MARGIN))
        read_caught++;
    $display("control: move read at most +%0d cycles after acceptance (%0d runs without it), first lookup seeing the move at +%0d at the latest (%0d runs without one in %0d cycles), late lookups of A seeing it before the move %0d of %0d, of B before its update %0d of %0d",
             control.largest_read, control.unread, control.latest_seen, control.unseen, VISIBLE_AFTER,
             control.stale[0], control.told[0], control.stale[1], control.told[1]);
    $display("SELFTEST control: the read check with the bound %0d cycle below the control's own read %s (%0d of %0d runs)",
             -SELFTEST_MARGIN, read_caught == STARVE_RUNS ? "fails as it must" : "passes, so it cannot fail",
             read_caught, STARVE_RUNS);
    $display("SELFTEST control: the 128-cycle check on the results with one late lookup of the overwritten key answered as before the move %s (%0d of %0d runs)",
             control.caught == STARVE_RUNS ? "fails as it must" : "passes, so it cannot fail", control.caught,
             STARVE_RUNS);

    // Flipped runs
    core_reset(10);
    start_phase("the move's source word flipped 1 to 10 cycles before the control's read", 64'h57a4);
    run_update_starvation(1);
    measured = starve_total(1);
    $display("measured: move read at most %s cycles after acceptance, %0d of %0d runs over control + %0d; late lookups of A seeing it before the move %0d of %0d, of B before its update %0d of %0d, in %0d runs; first lookup seeing the move at +%0d at the latest, none in %0d cycles in %0d runs",
             measured.unread != 0 ? "never" : $sformatf("+%0d", measured.largest_read), measured.over, STARVE_RUNS,
             READ_MARGIN, measured.stale[0], measured.told[0], measured.stale[1], measured.told[1],
             measured.stale_runs, measured.latest_seen, VISIBLE_AFTER, measured.unseen);
    $display("measured: a lookup met the flip before the move's read in %0d and %0d runs, and the move's read met it in %0d and %0d, with the overwritten key on pipe 0 and on pipe 1",
             measured.held[0], measured.held[1], measured.replayed[0], measured.replayed[1]);

    // Both kinds of run on both pipes, or the sweep missed what it is for
    covered = measured.held[0] != 0 && measured.held[1] != 0 && measured.replayed[0] != 0 &&
              measured.replayed[1] != 0;
    broken = control.unread != 0 || control.stale[0] != 0 || control.stale[1] != 0 || control.unseen != 0 ||
             control.untold != 0 || read_caught != STARVE_RUNS || control.caught != STARVE_RUNS || !covered ||
             measured.untold != 0;
    pass = measured.over == 0 && measured.stale[0] == 0 && measured.stale[1] == 0 && !broken;
    $display("RESULT update_starvation %s: move read at most %s cycles after acceptance, bound control + %0d, %0d of %0d runs over; %0d of %0d lookups of A accepted 128 cycles or more after the move saw the bucket before it, and %0d of %0d of B after its update, bound 0, in %0d of %0d runs; first lookup seeing the move at +%0d at the latest, none within 128 cycles in %0d runs; control read at most +%0d, late lookups seeing the bucket before the update %0d of %0d, first seeing the move at +%0d at the latest%s",
             pass ? "PASS" : "FAIL", measured.unread != 0 ? "never" : $sformatf("+%0d", measured.largest_read),
             READ_MARGIN, measured.over, STARVE_RUNS, measured.stale[0], measured.told[0], measured.stale[1],
             measured.told[1], measured.stale_runs, STARVE_RUNS, measured.latest_seen, measured.unseen,
             control.largest_read, control.stale[0] + control.stale[1], control.told[0] + control.told[1],
             control.latest_seen, broken ? ", CONTROL BROKEN" : "");
  endtask

  // ---------------------------------------------------------------------------
  // Flipped words, followed on the SRAM models until each holds a correct
  // entry again

  // A flagged read reaches the macro at c+2 and its replay goes out at c+4,
  // with the repair record one cycle later. The repair waits 16 cycles for
  // its bank and takes the next slot, which the stall budget can put off by
  // four slots. Up to three other forced slots can fall due in the same
  // window (two repairs and the insert in three_rows), five slots apart, and
  // the write reaches the macro two edges after its slot.
  localparam longint FORCED_SPACING = 5;
  localparam longint FORCED_AHEAD = 3;
  localparam longint REPAIR_BOUND = 2 + 1 + FORCED_WAIT + 1 + FORCED_DEFER + FORCED_AHEAD * FORCED_SPACING + 2;

  // A replay serves a slot 4 to 8 slots back, so a replay read more than 8
  // edges after the repair write comes from a read of the repaired word
  localparam longint REPLAY_REACH = 8;

  // Held streams run until the lookups stop, so a lookup is lost only after this
  localparam longint HELD_LIMIT = 2000;

  localparam int WATCHED_MOST = 3;

  typedef struct {
    int bank;
    int way;
    int row;
    int bucket;
    longint flipped;
    longint first_read;
    longint repaired;
    bit was_flipped;
  } watched_t;

  watched_t watched [$];

  // Edges at which the parity bank read a watched word's row, in the order of watched
  longint replay_edges [WATCHED_MOST][$];

  function automatic void watch_word(int bank, int way, int row);
    watched_t word;
    if (watched.size() == WATCHED_MOST)
      fail("more flipped words than the testbench follows");
    word.bank = bank;
    word.way = way;
    word.row = row;
    word.bucket = bucket_at(bank, row);
    word.flipped = -1;
    word.first_read = -1;
    word.repaired = -1;
    word.was_flipped = 0;
    replay_edges[watched.size()].delete();
    watched.push_back(word);
  endfunction

  function automatic bit macro_access(int bank, int way, int row, logic write);
    return sram_fault_pkg::macro_ce[bank][way] === 1'b1 && sram_fault_pkg::macro_we[bank][way] === write &&
           macro_row[bank][way] == row;
  endfunction

  // The stored word equals its way's entry in a state of the bucket that a
  // lookup at the flip could still see, or in a later one. A repair writes
  // the entry as it was before an update whose write is still to come.
  function automatic bit holds_entry(watched_t word);
    bucket_t data;
    for (int index = model.index_at(word.bucket, word.flipped - VISIBLE_AFTER); index <= model.last_index(word.bucket);
         index++) begin
      data = model.history[word.bucket][index].data;
      if (data[128 * word.way +: 128] === sram_fault_pkg::image[word.bank][word.way][word.row])
        return 1;
    end
    return 0;
  endfunction

  // A fault lands after the read of its edge, so a read meets the flip when
  // the word was already flipped at the tick before. A replay of a data word
  // is a rebuild, which reads the parity bank at the word's row.
  function automatic void follow_words();
    bit flipped;
    foreach (watched[k]) begin
      flipped = sram_fault_pkg::word_corrupted(watched[k].bank, watched[k].way, watched[k].row);
      if (flipped && watched[k].flipped < 0)
        watched[k].flipped = cycle;
      if (watched[k].was_flipped && watched[k].first_read < 0 &&
          macro_access(watched[k].bank, watched[k].way, watched[k].row, 1'b0))
        watched[k].first_read = cycle;
      if (watched[k].flipped >= 0 && watched[k].repaired < 0 && !flipped &&
          macro_access(watched[k].bank, watched[k].way, watched[k].row, 1'b1) && holds_entry(watched[k]))
        watched[k].repaired = cycle;
      if (watched[k].flipped >= 0 && macro_access(sram_fault_pkg::PARITY_BANK, watched[k].way, watched[k].row, 1'b0))
        replay_edges[k].push_back(cycle);
      watched[k].was_flipped = flipped;
    end
  endfunction

  function automatic void unwatch_words();
    watched.delete();
  endfunction

  function automatic bit word_met(int k);
    return k < watched.size() && watched[k].first_read >= 0;
  endfunction

  // Cycles from the first read that met the flip to the repair, or -1
  function automatic longint repair_delay(int k);
    if (k >= watched.size() || watched[k].first_read < 0 || watched[k].repaired < 0)
      return -1;
    return watched[k].repaired - watched[k].first_read;
  endfunction

  function automatic int replays_after(longint repaired, longint edges [$]);
    int count;
    count = 0;
    if (repaired < 0)
      return 0;
    foreach (edges[i])
      if (edges[i] > repaired + REPLAY_REACH)
        count++;
    return count;
  endfunction

  typedef struct {
    int words;
    int unmet;
    int unrepaired;
    int late;
    longint longest;
  } repair_figure_t;

  longint repair_delays [$];

  function automatic void add_repairs(ref repair_figure_t figure);
    longint delay;
    foreach (watched[k]) begin
      figure.words++;
      delay = repair_delay(k);
      if (watched[k].first_read < 0)
        figure.unmet++;
      else if (delay < 0)
        figure.unrepaired++;
      else
        repair_delays.push_back(delay);
      if (watched[k].first_read >= 0 && (delay < 0 || delay > REPAIR_BOUND))
        figure.late++;
      if (delay > figure.longest)
        figure.longest = delay;
    end
  endfunction

  function automatic repair_figure_t no_repairs();
    repair_figure_t figure;
    figure = '{default: 0};
    figure.longest = -1;
    repair_delays.delete();
    return figure;
  endfunction

  function automatic string repair_text(repair_figure_t figure);
    return $sformatf("%0d of %0d words not repaired within %0d cycles of their first flagged read (%0d never read flipped, %0d never repaired), longest %s",
                     figure.late, figure.words, REPAIR_BOUND, figure.unmet, figure.unrepaired,
                     figure.longest < 0 ? "none" : $sformatf("%0d", figure.longest));
  endfunction

  function automatic bit repair_passes(repair_figure_t figure);
    return figure.words != 0 && figure.unmet == 0 && figure.late == 0;
  endfunction

  // Bad inputs for the repair and latency checks: the bound one cycle below
  // the control's own figure
  function automatic bit selftest_below(string label, string check, longint values [$], longint figure);
    bit caught;
    caught = values.size() != 0 && count_over(values, figure - 1) != 0;
    $display("SELFTEST %s: the %s check with the bound at %0d cycles %s", label, check, figure - 1,
             caught ? "fails as it must" : "passes, so it cannot fail");
    return caught;
  endfunction

  // First edge after an update's acceptance at which its bank and the parity
  // bank are read at its row, way 0
  int read_bank = -1;
  int read_row = 0;
  longint read_after = -1;
  longint read_seen = -1;

  function automatic void follow_update_read();
    if (read_bank < 0 || read_after < 0 || read_seen >= 0 || cycle <= read_after)
      return;
    if (row_read(read_bank, read_row) && row_read(sram_fault_pkg::PARITY_BANK, read_row))
      read_seen = cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // One flipped word looked up in every cycle. Pipe 0 offers key A of the
  // flipped row from four cycles after the flip, and pipe 1 an empty row of
  // the same bank, which is rebuilt. The first flagged lookup of A is
  // replayed and every later one joins that replay. The runs put the pair in
  // three banks, with pipe 1 offering a lookup in every cycle or in one of
  // eight.

  localparam int JOIN_RUNS = 6;
  localparam int JOIN_PLACES = 3;
  localparam int JOIN_STREAM = 200;
  localparam int JOIN_SPARSE = 8;
  localparam int JOIN_ROW = 'h14;
  localparam int JOIN_EMPTY_ROW = 'hc8;

  // The flip lands at edge f and the first lookups are offered at f+4
  localparam longint JOIN_START = 4;

  typedef enum {JOIN_FLIPPED, JOIN_DIRECT, JOIN_INTACT} join_case_t;

  typedef struct {
    latency_figure_t latency;
    int over_runs;
    longint span;
    repair_figure_t repair;
  } join_figure_t;

  function automatic int join_bank(int run);
    return (2 + 3 * (run % JOIN_PLACES)) % 8;
  endfunction

  task automatic run_join(join_case_t kind, string label, output join_figure_t figure);
    key_t held [JOIN_PLACES];
    key_t empty;
    key_t beside;
    int bank;
    int row;
    int from;
    longint start;
    longint span;
    longint longest;
    bit sparse;
    string repair_note;
    figure.over_runs = 0;
    figure.span = 0;
    figure.repair = no_repairs();
    for (int place = 0; place < JOIN_PLACES; place++) begin
      held[place] = key_at(join_bank(place), JOIN_ROW + place);
      push_update(OP_INSERT, held[place], 0);
    end
    settle();
    latencies.delete();
    clean_latencies.delete();

    for (int i = 0; i < JOIN_RUNS; i++) begin
      bank = join_bank(i);
      row = JOIN_ROW + i % JOIN_PLACES;
      sparse = i >= JOIN_PLACES;
      empty = key_at(bank, JOIN_EMPTY_ROW + i % JOIN_PLACES);
      beside = key_at((bank + 1) % 8, JOIN_EMPTY_ROW + i % JOIN_PLACES);
      watched.delete();
      if (kind != JOIN_INTACT) begin
        watch_word(bank, 0, row);
        inject(bank, 0, row, 20 + 9 * i);
      end
      step(JOIN_START - 1);

      start = cycle + 2;
      from = latencies.size();
      for (int slot = 0; slot < JOIN_STREAM; slot++) begin
        offer(0, held[i % JOIN_PLACES]);
        if (sparse && slot % JOIN_SPARSE != 0)
          skip(1);
        else
          offer(1, kind == JOIN_DIRECT ? beside : empty);
      end
      wait_directed();
      span = (last_accepted[0] > last_accepted[1] ? last_accepted[0] : last_accepted[1]) - start + 1;

      // A repair held to the end of the stream goes out once the lookups stop
      step(VISIBLE_AFTER);

      longest = longest_from(from);
      if (longest > LATENCY_LIMIT)
        figure.over_runs++;
      if (span > figure.span)
        figure.span = span;
      add_repairs(figure.repair);
      repair_note = "";
      if (kind != JOIN_INTACT)
        repair_note = $sformatf(", word first read flipped at f%s and %s, %0d replays of its row", 
                                signed_offset(watched[0].first_read - start + JOIN_START),
                                watched[0].repaired < 0 ? "never repaired" :
                                $sformatf("repaired at f%s, %0d cycles later",
                                          signed_offset(watched[0].repaired - start + JOIN_START),
                                          repair_delay(0)),
                                replay_edges[0].size());
      $display("run %0d, A at bank %0d row 0x%02h, pipe 1 at bank %0d row 0x%02h %s: longest lookup %0d cycles, the %0d slots of the stream accepted in %0d cycles%s",
               i, bank, row, kind == JOIN_DIRECT ? (bank + 1) % 8 : bank, JOIN_EMPTY_ROW + i % JOIN_PLACES,
               sparse ? "in one cycle of eight" : "in every cycle", longest, JOIN_STREAM, span, repair_note);
      watched.delete();
      step(30);
    end
    figure.latency = latency_figure(label);
  endtask

  task automatic test_join_hold();
    join_figure_t measured;
    join_figure_t direct;
    join_figure_t intact;
    bit caught;
    bit broken;
    bit pass;
    lost_after = HELD_LIMIT;
    watchdog_cycles = 100000;

    start_phase("one flipped word looked up in every cycle beside a rebuilt lookup of its bank", 64'h501d);
    run_join(JOIN_FLIPPED, "measured", measured);
    $display("measured: %s", repair_text(measured.repair));

    // Control, with pipe 1 read directly, and self-tests on it
    core_reset(10);
    start_phase("control with pipe 1 on the next bank", 64'h501d);
    run_join(JOIN_DIRECT, "control with pipe 1 on the next bank", direct);
    $display("control with pipe 1 on the next bank: %s", repair_text(direct.repair));
    caught = selftest_below("control with pipe 1 on the next bank", "latency", latencies, direct.latency.longest);
    caught = selftest_below("control with pipe 1 on the next bank", "repair", repair_delays, direct.repair.longest) &&
             caught;

    core_reset(10);
    start_phase("control with the word intact", 64'h501d);
    run_join(JOIN_INTACT, "control with the word intact", intact);

    broken = direct.latency.over != 0 || !repair_passes(direct.repair) || intact.latency.over != 0 || !caught;
    pass = measured.latency.over == 0 && repair_passes(measured.repair) && !broken;
    $display("RESULT join_hold %s: longest lookup %0d cycles, bound %0d (%0d of %0d lookups over, in %0d of %0d runs), the %0d slots of a stream accepted in up to %0d cycles; %0d of %0d flipped words repaired late, longest %s cycles after the first flagged read, bound %0d; controls %0d cycles and repair within %0d with pipe 1 on the next bank, %0d cycles with the word intact%s",
             pass ? "PASS" : "FAIL", measured.latency.longest, LATENCY_LIMIT, measured.latency.over,
             measured.latency.count, measured.over_runs, JOIN_RUNS, JOIN_STREAM, measured.span,
             measured.repair.late + measured.repair.unmet, measured.repair.words,
             measured.repair.longest < 0 ? "never" : $sformatf("%0d", measured.repair.longest), REPAIR_BOUND,
             direct.latency.longest, direct.repair.longest, intact.latency.longest, broken ? ", CONTROL BROKEN" : "");
  endtask

  // ---------------------------------------------------------------------------
  // update_starvation with the lookups of the overwritten key in every cycle,
  // and with the moved key's lookups replaced by lookups of A's bank at a row
  // of their own, which are rebuilt. The read bound and the 128-cycle count
  // are those of update_starvation, and every lookup must also leave within
  // 14 cycles and the flipped word be repaired. A's bank is busy in every
  // cycle, so the move reads on its forced slot in the control.

  typedef struct {
    starve_total_t total;
    latency_figure_t latency;
    repair_figure_t repair;
  } rebuild_figure_t;

  function automatic repair_figure_t starve_repairs();
    repair_figure_t figure;
    figure = no_repairs();
    for (int i = 0; i < STARVE_RUNS; i++) begin
      figure.words++;
      if (!starve_figures[1][i].met)
        figure.unmet++;
      else if (starve_figures[1][i].repair < 0)
        figure.unrepaired++;
      else
        repair_delays.push_back(starve_figures[1][i].repair);
      if (starve_figures[1][i].met && (starve_figures[1][i].repair < 0 || starve_figures[1][i].repair > REPAIR_BOUND))
        figure.late++;
      if (starve_figures[1][i].repair > figure.longest)
        figure.longest = starve_figures[1][i].repair;
    end
    return figure;
  endfunction

  function automatic void show_rebuild(string label, rebuild_figure_t figure);
    $display("%s: move read at most %s cycles after acceptance, %0d of %0d runs over control + %0d; late lookups of A seeing it before the move %0d of %0d, of B before its update %0d of %0d, in %0d runs; a lookup met the flip first in %0d and %0d runs, the move's read in %0d and %0d, with the overwritten key on pipe 0 and on pipe 1",
             label, figure.total.unread != 0 ? "never" : $sformatf("+%0d", figure.total.largest_read),
             figure.total.over, STARVE_RUNS, READ_MARGIN, figure.total.stale[0], figure.total.told[0],
             figure.total.stale[1], figure.total.told[1], figure.total.stale_runs, figure.total.held[0],
             figure.total.held[1], figure.total.replayed[0], figure.total.replayed[1]);
    $display("%s: %s", label, repair_text(figure.repair));
  endfunction

  task automatic test_starvation_rebuild();
    rebuild_figure_t control;
    rebuild_figure_t measured;
    rebuild_figure_t direct;
    int read_caught;
    bit caught;
    bit broken;
    bit pass;
    lost_after = HELD_LIMIT;
    watchdog_cycles = 200000;

    // Control with every word intact, which gives the reads, and self-tests
    start_phase("control: A in every cycle beside rebuilt lookups of its bank, every word intact", 64'h57a5);
    run_update_starvation(0, STARVE_REBUILD);
    control.total = starve_total(0);
    control.latency = latency_figure("control with every word intact");
    read_caught = 0;
    for (int i = 0; i < STARVE_RUNS; i++)
      if (starve_figures[0][i].read >= 0 && read_late(starve_figures[0][i].read, starve_reference[i], SELFTEST_MARGIN))
        read_caught++;
    $display("control: move read at most +%0d cycles after acceptance (%0d runs without it), first lookup seeing the move at +%0d at the latest, late lookups of A seeing it before the move %0d of %0d, of B before its update %0d of %0d",
             control.total.largest_read, control.total.unread, control.total.latest_seen, control.total.stale[0],
             control.total.told[0], control.total.stale[1], control.total.told[1]);
    $display("SELFTEST control: the read check with the bound %0d cycle below the control's own read %s (%0d of %0d runs)",
             -SELFTEST_MARGIN, read_caught == STARVE_RUNS ? "fails as it must" : "passes, so it cannot fail",
             read_caught, STARVE_RUNS);
    $display("SELFTEST control: the 128-cycle check on the results with one late lookup of the overwritten key answered as before the move %s (%0d of %0d runs)",
             control.total.caught == STARVE_RUNS ? "fails as it must" : "passes, so it cannot fail",
             control.total.caught, STARVE_RUNS);
    caught = selftest_below("control with every word intact", "latency", latencies, control.latency.longest);

    // Flipped runs. As in update_starvation, a lookup must meet the flip
    // first in some runs and the move's read in others, on both pipes.
    core_reset(10);
    start_phase("the move's source word flipped, beside rebuilt lookups of its bank", 64'h57a5);
    run_update_starvation(1, STARVE_REBUILD);
    measured.total = starve_total(1);
    measured.latency = latency_figure("measured");
    measured.repair = starve_repairs();
    show_rebuild("measured", measured);

    // The cause removed: the lookups beside A go two banks on and are read directly
    core_reset(10);
    start_phase("control with the flip and the lookups beside A two banks on", 64'h57a5);
    run_update_starvation(1, STARVE_DIRECT);
    direct.total = starve_total(1);
    direct.latency = latency_figure("control with the lookups two banks on");
    direct.repair = starve_repairs();
    show_rebuild("control with the lookups two banks on", direct);
    caught = selftest_below("control with the lookups two banks on", "repair", repair_delays, direct.repair.longest) &&
             caught;

    broken = control.total.unread != 0 || control.total.stale[0] != 0 || control.total.stale[1] != 0 ||
             control.total.unseen != 0 || control.total.untold != 0 || control.latency.over != 0 ||
             read_caught != STARVE_RUNS || control.total.caught != STARVE_RUNS || !caught ||
             direct.total.over != 0 || direct.total.stale[0] != 0 || direct.total.stale[1] != 0 ||
             direct.latency.over != 0 || !repair_passes(direct.repair) || measured.total.untold != 0 ||
             measured.total.held[0] == 0 || measured.total.held[1] == 0 || measured.total.replayed[0] == 0 ||
             measured.total.replayed[1] == 0;
    pass = measured.total.over == 0 && measured.total.stale[0] == 0 && measured.total.stale[1] == 0 &&
           measured.latency.over == 0 && repair_passes(measured.repair) && !broken;
    $display("RESULT starvation_rebuild %s: move read at most %s cycles after acceptance, bound control + %0d, %0d of %0d runs over; %0d of %0d lookups of A accepted 128 cycles or more after the move saw the bucket before it, and %0d of %0d of B after its update, bound 0, in %0d of %0d runs; longest lookup %0d cycles, bound %0d (%0d of %0d over); %0d of %0d flipped words repaired late, longest %s cycles after the first flagged read, bound %0d; control read at most +%0d and lookups within %0d cycles with every word intact, read at most +%0d, lookups within %0d and repair within %0d with the lookups beside A two banks on%s",
             pass ? "PASS" : "FAIL",
             measured.total.unread != 0 ? "never" : $sformatf("+%0d", measured.total.largest_read), READ_MARGIN,
             measured.total.over, STARVE_RUNS, measured.total.stale[0], measured.total.told[0],
             measured.total.stale[1], measured.total.told[1], measured.total.stale_runs, STARVE_RUNS,
             measured.latency.longest, LATENCY_LIMIT, measured.latency.over, measured.latency.count,
             measured.repair.late + measured.repair.unmet, measured.repair.words,
             measured.repair.longest < 0 ? "never" : $sformatf("%0d", measured.repair.longest), REPAIR_BOUND,
             control.total.largest_read, control.latency.longest, direct.total.largest_read, direct.latency.longest,
             direct.repair.longest, broken ? ", CONTROL BROKEN" : "");
  endtask

  // ---------------------------------------------------------------------------
  // Three flipped rows looked up in turn. Way 0 of three consecutive rows of
  // bank 1 holds a key and is flipped, and pipe 0 offers the three keys in
  // turn in every cycle while pipe 1 offers key U of an empty row of bank 5.
  // An insert of U is accepted 22 cycles after the stream starts. A row
  // looked up again after two other flagged rows is a parity error of its
  // own, so the latency bound does not hold here (Bank group interface,
  // Where requests meet). The words must still be repaired, the replays of a
  // repaired row must stop, and the insert must get its read and be seen.
  //
  // Pipe 1 holds bank 5 in every cycle, so the insert reads on its forced
  // slot in the control with every word intact. With the words flipped it
  // may wait four slots more while a lookup has used its budget, and behind
  // the three repairs' forced slots, five slots apart.

  localparam int ROWS_RUNS = 4;
  localparam int ROWS_STREAM = 400;
  localparam int ROWS_BANK = 1;
  localparam int ROWS_FIRST = 40;
  localparam int ROWS_UPDATE_BANK = 5;
  localparam int ROWS_UPDATE_ROW = 'h96;
  localparam longint ROWS_INSERT_AT = 22;
  localparam longint ROWS_READ_MARGIN = FORCED_DEFER + FORCED_AHEAD * FORCED_SPACING;

  typedef struct {
    longint largest_read;
    int unread;
    int reads_over;
    int told;
    int stale;
    int stale_runs;
    int caught;
    repair_figure_t repair;
    int replays;
    int late_replays;
    int replay_caught;
    int replay_tried;
    longint longest;
  } rows_figure_t;

  longint rows_reference [ROWS_RUNS];
  longint rows_reads [ROWS_RUNS];

  function automatic int rows_row(int run, int k);
    return ROWS_FIRST + 3 * run + k;
  endfunction

  task automatic run_three_rows(int flips, output rows_figure_t figure);
    key_t held [ROWS_RUNS][3];
    key_t probe;
    change_t insert;
    longint start;
    longint read;
    longint fabricated [$];
    int told;
    int stale;
    int late;
    int replays;
    string word_notes;
    figure = '{default: 0};
    figure.repair = no_repairs();
    for (int i = 0; i < ROWS_RUNS; i++)
      for (int k = 0; k < 3; k++) begin
        held[i][k] = key_at(ROWS_BANK, rows_row(i, k));
        push_update(OP_INSERT, held[i][k], 0);
      end
    settle();
    latencies.delete();
    clean_latencies.delete();

    for (int i = 0; i < ROWS_RUNS; i++) begin
      probe = key_at(ROWS_UPDATE_BANK, ROWS_UPDATE_ROW + i);
      watched.delete();
      for (int k = 0; k < flips; k++) begin
        watch_word(ROWS_BANK, 0, rows_row(i, k));
        inject(ROWS_BANK, 0, rows_row(i, k), 30 + 11 * k + i);
      end
      step(2);

      // Lookup stream, then the insert of U
      observed.delete();
      keep_observed = 1;
      stale_counted = 1;
      for (int slot = 0; slot < ROWS_STREAM; slot++) begin
        offer(0, held[i][slot % 3]);
        offer(1, probe);
      end
      start = cycle + 2;
      read_bank = ROWS_UPDATE_BANK;
      read_row = ROWS_UPDATE_ROW + i;
      read_after = -1;
      read_seen = -1;
      wait_until(start + ROWS_INSERT_AT - 2);
      push_update(OP_INSERT, probe, 0);
      wait_updates();
      insert = last_change(probe);
      if (insert.accepted - start != ROWS_INSERT_AT)
        fail($sformatf("run %0d: insert accepted %0d cycles after the stream started, not %0d", i,
                       insert.accepted - start, ROWS_INSERT_AT));
      read_after = insert.accepted;
      wait_directed();
      keep_observed = 0;
      stale_counted = 0;

      // An insert or repair held to the end of the stream goes out once the lookups stop
      step(VISIBLE_AFTER);
      read = since(read_seen, insert.accepted);
      read_bank = -1;

      // Figures of the run
      rows_reads[i] = read;
      if (flips == 0)
        rows_reference[i] = read;
      if (read < 0)
        figure.unread++;
      if (read > figure.largest_read)
        figure.largest_read = read;
      if (read < 0 || read > rows_reference[i] + ROWS_READ_MARGIN)
        figure.reads_over++;
      count_late(observed, insert, told, stale);
      figure.told += told;
      figure.stale += stale;
      if (stale != 0)
        figure.stale_runs++;
      if (selftest_stale(observed, insert))
        figure.caught++;
      if (longest_from(0) > figure.longest)
        figure.longest = longest_from(0);
      add_repairs(figure.repair);
      word_notes = "";
      foreach (watched[k]) begin
        replays = replay_edges[k].size();
        late = replays_after(watched[k].repaired, replay_edges[k]);
        figure.replays += replays;
        figure.late_replays += late;
        if (watched[k].repaired >= 0) begin
          fabricated = replay_edges[k];
          fabricated.push_back(watched[k].repaired + REPLAY_REACH + 1);
          figure.replay_tried++;
          if (replays_after(watched[k].repaired, fabricated) != 0)
            figure.replay_caught++;
        end
        word_notes = {word_notes, $sformatf(", row %0d %s, %0d replays, %0d after the repair", watched[k].row,
                                            watched[k].repaired < 0 ? "never repaired" :
                                            $sformatf("repaired at +%0d (%0d after its first flagged read)",
                                                      watched[k].repaired - start, repair_delay(k)),
                                            replays, late)};
      end
      $display("run %0d, rows %0d to %0d of bank %0d, %0d flipped, U at bank %0d row 0x%02h: insert read at %s, bound +%0d, late lookups of U seeing it before the insert %0d of %0d, last lookup of the three rows accepted at +%0d%s",
               i, rows_row(i, 0), rows_row(i, 2), ROWS_BANK, flips, ROWS_UPDATE_BANK, ROWS_UPDATE_ROW + i,
               offset(read, "no edge"), rows_reference[i] + ROWS_READ_MARGIN, stale, told,
               last_accepted[0] - start, word_notes);
      watched.delete();
      settle();
    end
  endtask

  task automatic test_three_rows();
    rows_figure_t reference;
    rows_figure_t measured;
    rows_figure_t pair;
    int read_caught;
    bit caught;
    bit broken;
    bit pass;
    lost_after = HELD_LIMIT;
    watchdog_cycles = 100000;

    start_phase("control with every word intact, which gives the insert's read", 64'h3c0b);
    run_three_rows(0, reference);
    $display("control with every word intact: insert read at most +%0d cycles after acceptance (%0d runs without it), late lookups of U seeing the bucket before the insert %0d of %0d, longest lookup %0d cycles",
             reference.largest_read, reference.unread, reference.stale, reference.told, reference.longest);

    core_reset(10);
    start_phase("three flipped rows looked up in turn", 64'h3c0b);
    run_three_rows(3, measured);
    $display("measured: insert read at most %s cycles after acceptance, %0d of %0d runs over control + %0d; late lookups of U seeing the bucket before the insert %0d of %0d, in %0d runs; %0d replays of the flipped rows, %0d after their repair; longest lookup %0d cycles",
             measured.unread != 0 ? "never" : $sformatf("+%0d", measured.largest_read), measured.reads_over, ROWS_RUNS,
             ROWS_READ_MARGIN, measured.stale, measured.told, measured.stale_runs, measured.replays,
             measured.late_replays, measured.longest);
    $display("measured: %s", repair_text(measured.repair));

    // Control with two of the three words flipped, and self-tests on it
    core_reset(10);
    start_phase("control with two of the three rows flipped", 64'h3c0b);
    run_three_rows(2, pair);
    $display("control with two rows flipped: insert read at most %s cycles after acceptance, %0d of %0d runs over control + %0d; late lookups of U seeing the bucket before the insert %0d of %0d; %0d replays of the flipped rows, %0d after their repair; longest lookup %0d cycles",
             pair.unread != 0 ? "never" : $sformatf("+%0d", pair.largest_read), pair.reads_over, ROWS_RUNS,
             ROWS_READ_MARGIN, pair.stale, pair.told, pair.replays, pair.late_replays, pair.longest);
    $display("control with two rows flipped: %s", repair_text(pair.repair));
    caught = selftest_below("control with two rows flipped", "repair", repair_delays, pair.repair.longest);
    read_caught = 0;
    for (int i = 0; i < ROWS_RUNS; i++)
      if (rows_reads[i] >= 0 && read_late(rows_reads[i], rows_reference[i], SELFTEST_MARGIN))
        read_caught++;
    $display("SELFTEST control with two rows flipped: the read check with the bound %0d cycle below the read with every word intact %s (%0d of %0d runs)",
             -SELFTEST_MARGIN, read_caught == ROWS_RUNS ? "fails as it must" : "passes, so it cannot fail",
             read_caught, ROWS_RUNS);
    $display("SELFTEST control with two rows flipped: the 128-cycle check on the results with one late lookup of U answered as before the insert %s (%0d of %0d runs)",
             pair.caught == ROWS_RUNS ? "fails as it must" : "passes, so it cannot fail", pair.caught, ROWS_RUNS);
    $display("SELFTEST control with two rows flipped: the replay check with one replay read added %0d cycles after the repair %s (%0d of %0d words)",
             REPLAY_REACH + 1, pair.replay_tried != 0 && pair.replay_caught == pair.replay_tried ?
             "fails as it must" : "passes, so it cannot fail", pair.replay_caught, pair.replay_tried);
    caught = caught && read_caught == ROWS_RUNS && pair.caught == ROWS_RUNS && pair.replay_tried != 0 &&
             pair.replay_caught == pair.replay_tried;

    broken = reference.unread != 0 || reference.stale != 0 || reference.told == 0 || pair.reads_over != 0 ||
             pair.stale != 0 || pair.told == 0 || !repair_passes(pair.repair) || pair.late_replays != 0 ||
             pair.longest > LATENCY_LIMIT || !caught;
    pass = measured.reads_over == 0 && measured.stale == 0 && repair_passes(measured.repair) &&
           measured.late_replays == 0 && measured.told != 0 && !broken;
    $display("RESULT three_rows %s: insert read at most %s cycles after acceptance, bound control + %0d, %0d of %0d runs over; %0d of %0d lookups of U accepted 128 cycles or more after the insert saw the bucket before it, bound 0, in %0d of %0d runs; %0d of %0d flipped words repaired late, longest %s cycles after the first flagged read, bound %0d; %0d replays of the flipped rows, %0d of them after the repair, bound 0; longest lookup %0d cycles; control read at most +%0d with every word intact, and with two rows flipped read at most +%0d, repair within %0d and lookups within %0d cycles%s",
             pass ? "PASS" : "FAIL", measured.unread != 0 ? "never" : $sformatf("+%0d", measured.largest_read),
             ROWS_READ_MARGIN, measured.reads_over, ROWS_RUNS, measured.stale, measured.told, measured.stale_runs,
             ROWS_RUNS, measured.repair.late + measured.repair.unmet, measured.repair.words,
             measured.repair.longest < 0 ? "never" : $sformatf("%0d", measured.repair.longest), REPAIR_BOUND,
             measured.replays, measured.late_replays, measured.longest, reference.largest_read, pair.largest_read,
             pair.repair.longest, pair.longest, broken ? ", CONTROL BROKEN" : "");
  endtask

  // ---------------------------------------------------------------------------
  // An insert on its forced slot behind two parity errors. Pipe 1 reads bank
  // 5 in every cycle, so an insert into row 0x14 of bank 5 waits 16 cycles at
  // the head of the update queue and takes a forced slot. Pipe 0 looks up
  // empty rows of bank 3, and at two slots the flipped words of bank 1 and
  // bank 2, which are two parity errors that no lookup shares. With no more
  // than two errors within 12 cycles the insert must read within four slots
  // of becoming due, which is the edge at which the control reads it.

  localparam int BEHIND_STREAM = 120;
  localparam int BEHIND_SPACINGS = 11;
  localparam int BEHIND_LEADS = 27;
  localparam int BEHIND_RUNS = BEHIND_SPACINGS * BEHIND_LEADS;
  localparam int BEHIND_KEYS = 16;
  localparam int BEHIND_FIRST_BANK = 1;
  localparam int BEHIND_FIRST_ROW = 40;
  localparam int BEHIND_SECOND_BANK = 2;
  localparam int BEHIND_SECOND_ROW = 60;
  localparam int BEHIND_FILLER_BANK = 3;
  localparam int BEHIND_FILLER_ROW = 'h80;
  localparam int BEHIND_FILLER_ROWS = 64;
  localparam int BEHIND_PROBE_BANK = 5;
  localparam int BEHIND_PROBE_ROW = 'hf0;
  localparam int BEHIND_UPDATE_ROW = 'h14;
  localparam longint BEHIND_INSERT_AT = 22;

  // Every run ends with the lookups, so an insert held to the end reads in
  // the first free slots after them
  localparam longint BEHIND_TAIL = 40;

  // Run 93 puts the errors at slots 34 and 38
  localparam int BEHIND_PLAIN = 3 * BEHIND_LEADS + 12;

  typedef struct {
    longint largest_read;
    longint most_after_due;
    int unread;
    int over;
    int unmet;
    int left_flipped;
    int caught;
    longint longest;
  } behind_figure_t;

  longint behind_due [BEHIND_RUNS];
  longint behind_reads [BEHIND_RUNS];

  function automatic int behind_spacing(int run);
    return 1 + run / BEHIND_LEADS;
  endfunction

  function automatic int behind_lead(int run);
    return run % BEHIND_LEADS;
  endfunction

  function automatic bit behind_late(longint read, longint due);
    return read < 0 || due < 0 || read > due + FORCED_DEFER;
  endfunction

  function automatic int behind_bit(int word, int spacing);
    return 20 + 10 * word + 7 * spacing;
  endfunction

  // Run i places the errors behind_spacing(i) cycles apart, the first
  // behind_lead(i) cycles after the insert, on rows of bank 1 and bank 2
  // chosen by the spacing
  task automatic run_forced_behind(bit flip, output behind_figure_t figure);
    key_t first [BEHIND_KEYS];
    key_t second [BEHIND_KEYS];
    key_t fillers [BEHIND_FILLER_ROWS];
    key_t probe;
    key_t written;
    change_t insert;
    int spacing;
    int first_slot;
    int second_slot;
    longint start;
    longint read;
    int from;
    string word_note;
    figure = '{default: 0};
    for (int k = 0; k < BEHIND_KEYS; k++) begin
      first[k] = key_at(BEHIND_FIRST_BANK, BEHIND_FIRST_ROW + k);
      second[k] = key_at(BEHIND_SECOND_BANK, BEHIND_SECOND_ROW + k);
      push_update(OP_INSERT, first[k], 0);
      push_update(OP_INSERT, second[k], 0);
    end
    for (int k = 0; k < BEHIND_FILLER_ROWS; k++)
      fillers[k] = key_at(BEHIND_FILLER_BANK, BEHIND_FILLER_ROW + k);
    probe = key_at(BEHIND_PROBE_BANK, BEHIND_PROBE_ROW);
    written = key_at(BEHIND_PROBE_BANK, BEHIND_UPDATE_ROW);
    settle();
    latencies.delete();
    clean_latencies.delete();

    for (int i = 0; i < BEHIND_RUNS; i++) begin
      spacing = behind_spacing(i);
      first_slot = int'(BEHIND_INSERT_AT) + behind_lead(i);
      second_slot = first_slot + spacing;
      unwatch_words();
      if (flip) begin
        watch_word(BEHIND_FIRST_BANK, 0, BEHIND_FIRST_ROW + spacing);
        watch_word(BEHIND_SECOND_BANK, 0, BEHIND_SECOND_ROW + spacing);
        inject(BEHIND_FIRST_BANK, 0, BEHIND_FIRST_ROW + spacing, behind_bit(0, spacing));
        inject(BEHIND_SECOND_BANK, 0, BEHIND_SECOND_ROW + spacing, behind_bit(1, spacing));
      end
      step(2);

      // Lookup stream, then the insert
      from = latencies.size();
      for (int slot = 0; slot < BEHIND_STREAM; slot++) begin
        if (slot == first_slot)
          offer(0, first[spacing]);
        else if (slot == second_slot)
          offer(0, second[spacing]);
        else
          offer(0, fillers[slot % BEHIND_FILLER_ROWS]);
        offer(1, probe);
      end
      start = cycle + 2;
      read_bank = BEHIND_PROBE_BANK;
      read_row = BEHIND_UPDATE_ROW;
      read_after = -1;
      read_seen = -1;
      wait_until(start + BEHIND_INSERT_AT - 2);
      push_update(OP_INSERT, written, 0);
      wait_updates();
      insert = last_change(written);
      if (insert.accepted - start != BEHIND_INSERT_AT)
        fail($sformatf("run %0d: insert accepted %0d cycles after the stream started, not %0d", i,
                       insert.accepted - start, BEHIND_INSERT_AT));
      read_after = insert.accepted;
      wait_directed();
      step(BEHIND_TAIL);
      read = since(read_seen, insert.accepted);
      read_bank = -1;

      // Figures of the run
      behind_reads[i] = read;
      if (!flip)
        behind_due[i] = read;
      if (read < 0)
        figure.unread++;
      if (read > figure.largest_read)
        figure.largest_read = read;
      if (read >= 0 && behind_due[i] >= 0 && read - behind_due[i] > figure.most_after_due)
        figure.most_after_due = read - behind_due[i];
      if (behind_late(read, behind_due[i]))
        figure.over++;
      if (!flip && behind_late(behind_due[i] + FORCED_DEFER + 1, behind_due[i]))
        figure.caught++;
      if (longest_from(from) > figure.longest)
        figure.longest = longest_from(from);
      word_note = "";
      foreach (watched[k]) begin
        if (watched[k].first_read < 0)
          figure.unmet++;
        word_note = {word_note, $sformatf(", bank %0d row %0d %s", watched[k].bank, watched[k].row,
                                          watched[k].first_read < 0 ? "never read flipped" :
                                          $sformatf("read flipped at a%s",
                                                    signed_offset(watched[k].first_read - insert.accepted)))};
      end
      $display("run %0d, errors at slots %0d and %0d, %0d cycles apart, the first %0d after the insert: insert due at %s, read at %s, %s, bound due + %0d, longest lookup %0d cycles%s",
               i, first_slot, second_slot, spacing, first_slot - BEHIND_INSERT_AT, offset(behind_due[i], "no edge"),
               offset(read, "no edge"),
               read < 0 || behind_due[i] < 0 ? "no figure" : $sformatf("%0d slots after due", read - behind_due[i]),
               FORCED_DEFER, longest_from(from), word_note);

      // A word still flipped is put back, so that the next run of its row flips it again
      foreach (watched[k])
        if (sram_fault_pkg::word_corrupted(watched[k].bank, watched[k].way, watched[k].row)) begin
          figure.left_flipped++;
          inject(watched[k].bank, watched[k].way, watched[k].row, behind_bit(k, spacing));
        end
      unwatch_words();
      step(2);
    end
  endtask

  task automatic test_forced_behind_errors();
    behind_figure_t control;
    behind_figure_t measured;
    bit broken;
    bit pass;
    lost_after = HELD_LIMIT;
    watchdog_cycles = 200000;

    // Control with every word intact, which gives the edge at which the insert is due
    start_phase("control: the insert beside pipe 1 on its bank, every word intact", 64'hbe41);
    run_forced_behind(0, control);
    $display("control: insert read at +%0d cycles after acceptance at most (%0d runs without it), longest lookup %0d cycles",
             control.largest_read, control.unread, control.longest);
    $display("SELFTEST control: the read check with a read at due + %0d %s (%0d of %0d runs)", FORCED_DEFER + 1,
             control.caught == BEHIND_RUNS ? "fails as it must" : "passes, so it cannot fail", control.caught,
             BEHIND_RUNS);

    core_reset(10);
    start_phase("two parity errors 1 to 11 cycles apart, 0 to 26 cycles after the insert", 64'hbe41);
    run_forced_behind(1, measured);
    $display("measured: insert read at most %s cycles after acceptance, at most %0d slots after it was due, %0d of %0d runs over due + %0d; longest lookup %0d cycles; %0d flipped words never read flipped, %0d left flipped at the end of a run",
             measured.unread != 0 ? "never" : $sformatf("+%0d", measured.largest_read), measured.most_after_due,
             measured.over, BEHIND_RUNS, FORCED_DEFER, measured.longest, measured.unmet, measured.left_flipped);

    broken = control.unread != 0 || control.over != 0 || control.caught != BEHIND_RUNS || measured.unmet != 0;
    pass = measured.over == 0 && !broken;
    $display("RESULT forced_behind_errors %s: insert read at most %s cycles after acceptance, at most %0d slots after it was due, bound %0d, %0d of %0d runs over; errors 4 cycles apart at slots 34 and 38 read at %s against due at %s; control due at up to +%0d%s",
             pass ? "PASS" : "FAIL", measured.unread != 0 ? "never" : $sformatf("+%0d", measured.largest_read),
             measured.most_after_due, FORCED_DEFER, measured.over, BEHIND_RUNS,
             offset(behind_reads[BEHIND_PLAIN], "no edge"), offset(behind_due[BEHIND_PLAIN], "no edge"),
             control.largest_read, broken ? ", CONTROL BROKEN" : "");
  endtask

  // ---------------------------------------------------------------------------
  // Three rows whose lookups are rebuilt over a flipped word. Keys Y0 to Y2
  // sit at way 0 of rows 60 to 62 of bank 1, and way 0 of the parity bank (or
  // of bank 3) is flipped at those rows. Pipe 0 looks up an empty row of bank
  // 1 in three cycles of four and key U of bank 5 in the fourth, and pipe 1
  // offers Y0, Y1 and Y2 in turn, so most of them are rebuilt over a flipped
  // word and replayed. An insert of U is accepted 24 cycles into the stream.
  // Three errors within 12 cycles may hold lookups past 14 cycles, but the
  // insert must still read and be seen by every lookup accepted 128 cycles or
  // more after it (Bank group interface, Updates).
  //
  // The bound on the read is that of three_rows. With every word intact the
  // insert reads on its forced slot. It may then wait four slots more while a
  // lookup has used its budget, and behind three other forced slots, five
  // slots apart.

  localparam int UNREPAIRED_STREAM = 600;
  localparam int UNREPAIRED_BANK = 1;
  localparam int UNREPAIRED_ROW = 60;
  localparam int UNREPAIRED_EMPTY_ROW = 220;
  localparam int UNREPAIRED_UPDATE_BANK = 5;
  localparam int UNREPAIRED_UPDATE_ROW = 170;
  localparam int UNREPAIRED_BESIDE_BANK = 3;
  localparam int UNREPAIRED_PERIOD = 4;
  localparam longint UNREPAIRED_INSERT_AT = 24;
  localparam longint UNREPAIRED_READ_MARGIN = FORCED_DEFER + FORCED_AHEAD * FORCED_SPACING;

  typedef struct {
    longint read;
    longint stream_end [2];
    int told;
    int stale;
    longint first_seen;
    longint longest;
    int over;
    int met;
    bit caught;
  } unrepaired_figure_t;

  longint unrepaired_reference = -1;

  function automatic bit unrepaired_late(longint read, longint margin);
    return read < 0 || unrepaired_reference < 0 || read > unrepaired_reference + margin;
  endfunction

  task automatic run_unrepaired(int flip_bank, int flips, string label, output unrepaired_figure_t figure);
    key_t held [3];
    key_t empty;
    key_t probe;
    change_t insert;
    longint start;
    string word_notes;
    figure = '{default: 0};
    for (int k = 0; k < 3; k++) begin
      held[k] = key_at(UNREPAIRED_BANK, UNREPAIRED_ROW + k);
      push_update(OP_INSERT, held[k], 0);
    end
    empty = key_at(UNREPAIRED_BANK, UNREPAIRED_EMPTY_ROW);
    probe = key_at(UNREPAIRED_UPDATE_BANK, UNREPAIRED_UPDATE_ROW);
    settle();
    latencies.delete();
    clean_latencies.delete();

    unwatch_words();
    for (int k = 0; k < flips; k++) begin
      watch_word(flip_bank, 0, UNREPAIRED_ROW + k);
      inject(flip_bank, 0, UNREPAIRED_ROW + k, 30 + 11 * k);
    end
    step(2);

    // Lookup stream, then the insert of U
    observed.delete();
    keep_observed = 1;
    stale_counted = 1;
    for (int slot = 0; slot < UNREPAIRED_STREAM; slot++) begin
      offer(0, slot % UNREPAIRED_PERIOD == UNREPAIRED_PERIOD - 1 ? probe : empty);
      offer(1, held[slot % 3]);
    end
    start = cycle + 2;
    read_bank = UNREPAIRED_UPDATE_BANK;
    read_row = UNREPAIRED_UPDATE_ROW;
    read_after = -1;
    read_seen = -1;
    wait_until(start + UNREPAIRED_INSERT_AT - 2);
    push_update(OP_INSERT, probe, 0);
    wait_updates();
    insert = last_change(probe);
    if (insert.accepted - start != UNREPAIRED_INSERT_AT)
      fail($sformatf("%s: insert accepted %0d cycles after the stream started, not %0d", label,
                     insert.accepted - start, UNREPAIRED_INSERT_AT));
    read_after = insert.accepted;
    wait_directed();
    keep_observed = 0;
    stale_counted = 0;

    // An insert held to the end of the stream reads once the lookups stop
    step(VISIBLE_AFTER);
    figure.read = since(read_seen, insert.accepted);
    read_bank = -1;

    // Figures of the run
    for (int pipe = 0; pipe < 2; pipe++)
      figure.stream_end[pipe] = last_accepted[pipe] - insert.accepted;
    count_late(observed, insert, figure.told, figure.stale);
    figure.caught = selftest_stale(observed, insert);
    figure.first_seen = -1;
    foreach (observed[x])
      if (sees(observed[x], insert) == 1 &&
          (figure.first_seen < 0 || observed[x].accepted - insert.accepted < figure.first_seen))
        figure.first_seen = observed[x].accepted - insert.accepted;
    figure.longest = largest(latencies);
    figure.over = count_over(latencies, LATENCY_LIMIT);
    word_notes = "";
    foreach (watched[k]) begin
      if (watched[k].first_read >= 0)
        figure.met++;
      word_notes = {word_notes, $sformatf(", bank %0d row %0d %s, %0d replays of its row", watched[k].bank,
                                          watched[k].row, watched[k].repaired < 0 ? "never repaired" :
                                          $sformatf("repaired at +%0d", watched[k].repaired - insert.accepted),
                                          replay_edges[k].size())};
    end
    $display("%s: insert read at %s, bound %s, last lookups accepted at +%0d and +%0d on pipes 0 and 1; late lookups of U seeing the bucket before the insert %0d of %0d, first lookup seeing it at %s; longest lookup %0d cycles, %0d of %0d over %0d%s",
             label, offset(figure.read, "no edge"),
             unrepaired_reference < 0 ? "none yet" : $sformatf("+%0d", unrepaired_reference + UNREPAIRED_READ_MARGIN),
             figure.stream_end[0], figure.stream_end[1], figure.stale, figure.told, offset(figure.first_seen, "no edge"),
             figure.longest, figure.over, latencies.size(), LATENCY_LIMIT, word_notes);
    unwatch_words();
  endtask

  task automatic test_unrepaired_rows();
    unrepaired_figure_t reference;
    unrepaired_figure_t parity;
    unrepaired_figure_t parity_pair;
    unrepaired_figure_t beside;
    unrepaired_figure_t beside_pair;
    bit caught;
    bit read_caught;
    bit broken;
    bit pass;
    lost_after = HELD_LIMIT;
    watchdog_cycles = 100000;

    start_phase("control with every word intact, which gives the insert's forced slot", 64'h0e1b);
    run_unrepaired(sram_fault_pkg::PARITY_BANK, 0, "control with every word intact", reference);
    unrepaired_reference = reference.read;

    core_reset(10);
    start_phase("the parity bank's words of the three rows flipped", 64'h0e1b);
    run_unrepaired(sram_fault_pkg::PARITY_BANK, 3, "parity bank, three rows flipped", parity);

    // Control with two of the three words flipped, and self-tests on it
    core_reset(10);
    start_phase("control with the parity bank's words of two rows flipped", 64'h0e1b);
    run_unrepaired(sram_fault_pkg::PARITY_BANK, 2, "parity bank, two rows flipped", parity_pair);
    read_caught = unrepaired_late(parity_pair.read, -1);
    $display("SELFTEST parity bank, two rows flipped: the read check with the bound 1 cycle below the read with every word intact %s",
             read_caught ? "fails as it must" : "passes, so it cannot fail");
    $display("SELFTEST parity bank, two rows flipped: the 128-cycle check on the results with one late lookup of U answered as before the insert %s",
             parity_pair.caught ? "fails as it must" : "passes, so it cannot fail");
    caught = read_caught && parity_pair.caught;

    core_reset(10);
    start_phase("bank 3's words of the three rows flipped", 64'h0e1b);
    run_unrepaired(UNREPAIRED_BESIDE_BANK, 3, "bank 3, three rows flipped", beside);

    core_reset(10);
    start_phase("control with bank 3's words of two rows flipped", 64'h0e1b);
    run_unrepaired(UNREPAIRED_BESIDE_BANK, 2, "bank 3, two rows flipped", beside_pair);
    read_caught = unrepaired_late(beside_pair.read, -1);
    $display("SELFTEST bank 3, two rows flipped: the read check with the bound 1 cycle below the read with every word intact %s",
             read_caught ? "fails as it must" : "passes, so it cannot fail");
    $display("SELFTEST bank 3, two rows flipped: the 128-cycle check on the results with one late lookup of U answered as before the insert %s",
             beside_pair.caught ? "fails as it must" : "passes, so it cannot fail");
    caught = caught && read_caught && beside_pair.caught;

    broken = reference.read < 0 || reference.stale != 0 || reference.told == 0 ||
             unrepaired_late(parity_pair.read, UNREPAIRED_READ_MARGIN) || parity_pair.stale != 0 ||
             parity_pair.told == 0 || unrepaired_late(beside_pair.read, UNREPAIRED_READ_MARGIN) ||
             beside_pair.stale != 0 || beside_pair.told == 0 || parity.met != 3 || beside.met != 3 || !caught;
    pass = !unrepaired_late(parity.read, UNREPAIRED_READ_MARGIN) && parity.stale == 0 && parity.told != 0 &&
           !unrepaired_late(beside.read, UNREPAIRED_READ_MARGIN) && beside.stale == 0 && beside.told != 0 && !broken;
    $display("RESULT unrepaired_rows %s: insert read at %s with the parity bank's words flipped and at %s with bank 3's, bound +%0d (control + %0d); %0d of %0d and %0d of %0d lookups of U accepted 128 cycles or more after the insert saw the bucket before it, bound 0; pipe 0's stream ended at +%0d and +%0d; longest lookup %0d and %0d cycles, no bound; controls read at %s with every word intact and at %s and %s with two rows flipped, %0d of %0d late lookups stale%s",
             pass ? "PASS" : "FAIL", offset(parity.read, "no edge"), offset(beside.read, "no edge"),
             reference.read + UNREPAIRED_READ_MARGIN, UNREPAIRED_READ_MARGIN, parity.stale, parity.told, beside.stale,
             beside.told, parity.stream_end[0], beside.stream_end[0], parity.longest, beside.longest,
             offset(reference.read, "no edge"), offset(parity_pair.read, "no edge"), offset(beside_pair.read, "no edge"),
             reference.stale + parity_pair.stale + beside_pair.stale, reference.told + parity_pair.told + beside_pair.told,
             broken ? ", CONTROL BROKEN" : "");
  endtask

  // ---------------------------------------------------------------------------
  // A flagged row whose replay is never clean. Key A sits at way 0 of row 20
  // of bank 2, and A's word and way 1 of bank 4 at the same row are flipped,
  // so the replay that rebuilds A's row reads a second word that fails
  // parity and the lookups of A never go blind. Pipe 0 then offers A in every
  // cycle and pipe 1 an empty row of bank 2, which is rebuilt. The later
  // lookups of A share the first one's replay, so there is one parity error
  // and every lookup must leave within 14 cycles (Bank group interface,
  // Lookups). The control leaves bank 4's word intact.

  localparam int HOLD_STREAM = 200;
  localparam int HOLD_BANK = 2;
  localparam int HOLD_ROW = 20;
  localparam int HOLD_EMPTY_ROW = 200;
  localparam int HOLD_OTHER_BANK = 4;
  localparam int HOLD_OTHER_WAY = 1;

  typedef struct {
    latency_figure_t latency;
    bit met;
    longint repair;
  } hold_figure_t;

  task automatic run_replay_hold(bit second_flip, string label, output hold_figure_t figure);
    key_t held;
    key_t empty;
    held = key_at(HOLD_BANK, HOLD_ROW);
    empty = key_at(HOLD_BANK, HOLD_EMPTY_ROW);
    push_update(OP_INSERT, held, 0);
    settle();
    latencies.delete();
    clean_latencies.delete();

    unwatch_words();
    watch_word(HOLD_BANK, 0, HOLD_ROW);
    inject(HOLD_BANK, 0, HOLD_ROW, 45);
    if (second_flip)
      inject(HOLD_OTHER_BANK, HOLD_OTHER_WAY, HOLD_ROW, 77);
    step(2);

    for (int slot = 0; slot < HOLD_STREAM; slot++) begin
      offer(0, held);
      offer(1, empty);
    end
    wait_directed();
    step(VISIBLE_AFTER);

    figure.latency = latency_figure(label);
    figure.met = word_met(0);
    figure.repair = repair_delay(0);
    $display("%s: A's word %s", label, !figure.met ? "never read flipped" : figure.repair < 0 ? "never repaired" :
             $sformatf("repaired %0d cycles after its first flagged read", figure.repair));
    unwatch_words();
  endtask

  task automatic test_flagged_replay_hold();
    hold_figure_t measured;
    hold_figure_t control;
    longint fabricated [$];
    bit caught;
    bit broken;
    bit pass;
    lost_after = HELD_LIMIT;

    start_phase("A's row replayed over a second flipped word, beside rebuilt lookups of its bank", 64'h40a1);
    run_replay_hold(1, "measured", measured);

    core_reset(10);
    start_phase("control with bank 4's word intact", 64'h40a1);
    run_replay_hold(0, "control with bank 4's word intact", control);
    fabricated = latencies;
    fabricated.push_back(LATENCY_LIMIT + 1);
    caught = count_over(fabricated, LATENCY_LIMIT) != 0;
    $display("SELFTEST control with bank 4's word intact: the latency check with one lookup of %0d cycles added %s",
             LATENCY_LIMIT + 1, caught ? "fails as it must" : "passes, so it cannot fail");

    broken = control.latency.over != 0 || !control.met || !caught;
    pass = measured.latency.over == 0 && measured.met && !broken;
    $display("RESULT flagged_replay_hold %s: longest lookup %0d cycles, bound %0d (%0d of %0d lookups over); control %0d cycles with bank 4's word intact%s",
             pass ? "PASS" : "FAIL", measured.latency.longest, LATENCY_LIMIT, measured.latency.over,
             measured.latency.count, control.latency.longest, broken ? ", CONTROL BROKEN" : "");
  endtask

  // ---------------------------------------------------------------------------
  // Test selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("known_misses_tb: test %s", test_name);
    power_on();
    case (test_name)
      "ce5_full_rate": test_ce5();
      "two_flips": test_two_flips();
      "scrub_reset": test_scrub_reset();
      "counter_reset": test_counter_reset();
      "update_order": test_update_order();
      "update_starvation": test_update_starvation();
      "join_hold": test_join_hold();
      "starvation_rebuild": test_starvation_rebuild();
      "three_rows": test_three_rows();
      "forced_behind_errors": test_forced_behind_errors();
      "unrepaired_rows": test_unrepaired_rows();
      "flagged_replay_hold": test_flagged_replay_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("known_misses_tb: %0d lookups checked, end at cycle %0d", lookups_checked, cycle);
    $finish;
  end

endmodule

// Row of every macro access, for the checks that need to know where a read went
module macro_row_probe (
  input logic       clk,
  input logic       ce,
  input logic [7:0] addr,
  input int         bank,
  input int         way
);

  always @(posedge clk)
    if (ce === 1'b1 && bank >= 0 && way >= 0)
      known_misses_tb.macro_row[bank][way] = int'(addr);

endmodule
