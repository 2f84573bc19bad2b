// Slot scheduler. Every cycle it builds the next command for the nine banks:
// the table clear after reset, a replay or join for a lookup whose read failed
// parity three edges ago, the replay of a failed update read, or a normal slot
// with both lookups and at most one update read, pending write or repair write
// on the banks they leave free. Everything except the flags of the check stage
// is known from registers, so each candidate command is formed early and the
// flags only pick among them.
module scheduler
  import bank_group_pkg::*;
#(
  // 1 registers the partition flags before use, which moves every replay one slot later
  parameter int FLAG_STAGES = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // Start-up
  input  logic                         config_update,
  output logic                         core_ready,
  output logic                         config_request,

  // Lookups at the bucket stage
  input  logic [1:0]                   bucket_valid,
  input  logic [1:0]                   budget_spent,
  input  logic [1:0][1:0]              skid_held,
  input  logic [1:0][1:0][BANK_W-1:0]  skid_bank,
  input  logic [1:0][1:0][ROW_W-1:0]   skid_row,
  input  logic [1:0][BANK_W-1:0]       bucket_bank,
  input  logic [1:0][ROW_W-1:0]        bucket_row,
  input  logic [1:0][WAYS-1:0]         forward_skip,
  output logic [1:0]                   issue,
  output logic                         issue_rebuilt,
  output logic [1:0]                   slot_taken,

  // Update head
  input  logic                         head_ready,
  input  logic                         head_overdue,
  input  logic [BANK_W-1:0]            head_bank,
  input  logic [ROW_W-1:0]             head_row,
  input  logic [1:0]                   head_op,
  input  logic [WAY_W-1:0]             head_way,
  input  logic [WAY_W-1:0]             head_dest_way,
  input  logic [ENTRY_W-1:0]           head_entry,
  output logic                         grant,

  // Pending-write buffer
  input  logic                         free_valid,
  input  logic [1:0]                   free_index,
  input  logic                         row_busy,
  input  logic                         write_valid,
  input  logic                         write_overdue,
  input  logic [1:0]                   write_index,
  input  logic [BANK_W-1:0]            write_bank,
  input  logic [ROW_W-1:0]             write_row,
  input  logic [WAYS-1:0]              write_ways,
  input  logic [WAYS-1:0]              write_zero_ways,
  output logic                         write_issue,
  input  logic                         replay_valid,
  input  logic                         replay_overdue,
  input  logic [1:0]                   replay_index,
  input  logic [BANK_W-1:0]            replay_bank,
  input  logic [ROW_W-1:0]             replay_row,
  input  logic [1:0]                   replay_op,
  input  logic [WAY_W-1:0]             replay_way,
  input  logic [WAY_W-1:0]             replay_dest_way,
  input  logic [ENTRY_W-1:0]           buffer_entry,
  output logic                         replay_issue,
  output logic                         check_valid,
  output logic [1:0]                   check_index,
  output logic                         check_old_failed,
  output logic                         readback_update_valid,
  output logic [1:0]                   readback_update_index,

  // Partition flags and read-back
  input  logic [PAIRS*2-1:0]           direct_flag,
  input  logic [BANKS*WAYS-1:0]        bank_flags,
  input  logic [WAYS-1:0]              parity_flags,
  input  logic                         readback_valid,
  input  logic [ENTRY_W-1:0]           readback_entry,
  input  logic                         readback_flag,

  // Next command
  output logic [BANKS-1:0][1:0]        next_bank_op,
  output logic [BANKS-1:0][ROW_W-1:0]  next_bank_row,
  output logic [BANKS-1:0]             next_bus_enable,
  output logic [BANKS-1:0][WAYS-1:0]   next_write_ways,
  output logic [BANKS-1:0][WAYS-1:0]   next_zero_ways,
  output logic [1:0]                   next_lookup_valid,
  output logic [1:0][BANK_W-1:0]       next_lookup_bank,
  output logic [1:0][WAYS-1:0]         next_lookup_skip,
  output logic [2:0]                   next_parity_op,
  output logic [ROW_W-1:0]             next_parity_row,
  output logic                         next_include_parity,
  output logic                         next_pipe,
  output logic [WAYS-1:0]              next_skip_ways,
  output logic [1:0]                   next_replay_pipes,
  output logic [1:0][AGE_W-1:0]        next_replay_age,
  output logic [1:0]                   next_replay_previous,
  output logic [1:0][WAYS-1:0]         next_replay_skip_ways,
  output logic [1:0]                   next_update_op,
  output logic [WAY_W-1:0]             next_update_way,
  output logic [WAY_W-1:0]             next_update_dest_way,
  output logic [1:0]                   next_buffer_index,
  output logic [WAY_W-1:0]             next_readback_way,
  output logic [ENTRY_W-1:0]           next_write_entry,

  // Flagged lookups, aligned with their normal results at c+5
  output logic [1:0]                   fate_waiting,
  output logic [1:0]                   fate_failed,
  output logic [1:0]                   direct_errors
);

  // Record stage whose flags arrive in this cycle
  localparam int CHECK = 3 + FLAG_STAGES;
  localparam int RECORDS = CHECK + 1;
  localparam bit DEFER = FLAG_STAGES == 0;
  localparam logic [AGE_W-1:0] NEW_AGE = AGE_W'(FLAG_STAGES);
  localparam int QUEUE = REPLAY_AGES - 1;
  localparam int FATE_STAGES = 2 - FLAG_STAGES;
  localparam int TAG_STAGES = 6;
  localparam int FORCE_SPACING = 5;
  localparam int REPAIRS = 6;
  localparam int REPAIR_W = 3;
  localparam int REPAIR_PATIENCE = 16;

  localparam logic [1:0] KIND_REBUILD = 2'd0;
  localparam logic [1:0] KIND_DIRECT = 2'd1;
  localparam logic [1:0] KIND_JOIN = 2'd2;

  localparam logic [1:0] REPAIR_IDLE = 2'd0;
  localparam logic [1:0] REPAIR_WAIT = 2'd1;
  localparam logic [1:0] REPAIR_READY = 2'd2;
  localparam logic [1:0] REPAIR_STALE = 2'd3;

  function automatic logic [WAYS-1:0] way_mask(input logic [WAY_W-1:0] way);
    logic [WAYS-1:0] mask;
    for (int w = 0; w < WAYS; w++) begin
      mask[w] = way == WAY_W'(w);
    end
    return mask;
  endfunction

  function automatic logic [WAY_W-1:0] lowest_way(input logic [WAYS-1:0] ways);
    logic [WAY_W-1:0] way;
    way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        way = WAY_W'(w);
      end
    end
    return way;
  endfunction

  // One-hot form of lowest_way, way 0 when none is set
  function automatic logic [WAYS-1:0] lowest_mask(input logic [WAYS-1:0] ways);
    logic [WAYS-1:0] mask;
    logic            lower;
    lower = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      mask[w] = ways[w] && !lower;
      lower = lower || ways[w];
    end
    mask[0] = mask[0] || !lower;
    return mask;
  endfunction

  // Table clear and start-up
  logic             clearing;
  logic [ROW_W-1:0] clear_row;
  logic             config_seen;
  logic             running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
      config_seen <= 1'b0;
      running <= 1'b0;
    end else begin
      if (clearing) begin
        clear_row <= clear_row + 1'b1;
        if (clear_row == '1) begin
          clearing <= 1'b0;
        end
      end
      if (config_update) begin
        config_seen <= 1'b1;
      end
      running <= !clearing && config_seen;
    end
  end

  assign core_ready = running;
  assign config_request = !config_seen;

  // Flags, registered here when FLAG_STAGES is 1
  logic [PAIRS*2-1:0]    flag_direct;
  logic [BANKS*WAYS-1:0] flag_bank;
  logic [WAYS-1:0]       flag_parity;

  if (FLAG_STAGES == 0) begin : g_flags_direct
    assign flag_direct = direct_flag;
    assign flag_bank = bank_flags;
    assign flag_parity = parity_flags;
  end else begin : g_flags_registered
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flag_direct <= '0;
        flag_bank <= '0;
        flag_parity <= '0;
      end else begin
        flag_direct <= direct_flag;
        flag_bank <= bank_flags;
        flag_parity <= parity_flags;
      end
    end
  end

  // Slot records, stage 0 registered with the command
  logic [RECORDS-1:0][1:0]             record_valid;
  logic [RECORDS-1:0][1:0][BANK_W-1:0] record_bank;
  logic [RECORDS-1:0][1:0][ROW_W-1:0]  record_row;
  logic [RECORDS-1:0][1:0][WAYS-1:0]   record_skip;
  logic [RECORDS-1:0]                  record_rebuilt;
  logic [RECORDS-1:0]                  record_shared;
  logic [RECORDS-1:0]                  record_update;
  logic [RECORDS-1:0][1:0]             record_blind;
  logic [RECORDS-1:0]                  record_held;
  logic [RECORDS-1:0][1:0][WAY_W-1:0]  record_blind_way;
  logic [RECORDS-1:0][BANK_W-1:0]      record_update_bank;
  logic [RECORDS-1:0][WAYS-1:0]        record_update_ways;
  logic [RECORDS-1:0][1:0]             record_update_index;

  // Replays and joins waiting for a slot, oldest first. Every slot issues the
  // oldest, so an entry's age is fixed when it is queued.
  logic [QUEUE-1:0]                 queue_valid;
  logic [1:0]                       queue_kind [QUEUE];
  logic [BANK_W-1:0]                queue_bank [QUEUE];
  logic [ROW_W-1:0]                 queue_row [QUEUE];
  logic [1:0]                       queue_pipes [QUEUE];
  logic [1:0][WAYS-1:0]             queue_skip [QUEUE];
  logic [WAY_W-1:0]                 queue_readback_way [QUEUE];
  logic [AGE_W-1:0]                 queue_age [QUEUE];
  logic [QUEUE-1:0]                 queue_blind;

  logic                  deferred_valid;
  logic [1:0]            deferred_kind;
  logic [BANK_W-1:0]     deferred_bank;
  logic [ROW_W-1:0]      deferred_row;
  logic [1:0]            deferred_pipes;
  logic [1:0][WAYS-1:0]  deferred_skip;
  logic [WAY_W-1:0]      deferred_readback_way;
  logic [AGE_W-1:0]      deferred_age;
  logic                  deferred_previous;

  // Oldest entry, sent in this slot
  assign deferred_valid = queue_valid[0];
  assign deferred_bank = queue_bank[0];
  assign deferred_row = queue_row[0];
  assign deferred_pipes = queue_pipes[0];
  assign deferred_skip = queue_skip[0];
  assign deferred_readback_way = queue_readback_way[0];
  assign deferred_age = queue_age[0];

  // Row held in the parity partition by the last lookup replay, and its ways
  // that no update write has replaced since
  logic                  held_valid;
  logic [1:0]            held_kind;
  logic [BANK_W-1:0]     held_bank;
  logic [ROW_W-1:0]      held_row;
  logic [WAYS-1:0]       held_ways;
  logic                  held_clean;

  // Blind lookups at the held row, and their grace after its repair
  logic [1:0]            blind_match;
  logic [1:0][WAY_W-1:0] blind_ways;
  logic [2:0]            grace_count;
  logic [WAY_W-1:0]      grace_way;
  logic                  held_live;
  logic [WAY_W-1:0]      held_live_way;

  // Ready repair of the held row, for the early repair
  logic                  early_valid;
  logic [REPAIR_W-1:0]   early_index;
  logic                  early_ready;
  logic                  early_repair;

  // Row that the last replay replaced, kept in the parity partition as the
  // previous row until the next replay
  logic                  previous_valid;
  logic [1:0]            previous_kind;
  logic [BANK_W-1:0]     previous_bank;
  logic [ROW_W-1:0]      previous_row;
  logic [WAYS-1:0]       previous_ways;

  // Repair writes waiting for their read-back or for a free bank
  logic [1:0]            repair_state [REPAIRS];
  logic [BANK_W-1:0]     repair_bank [REPAIRS];
  logic [ROW_W-1:0]      repair_row [REPAIRS];
  logic [WAY_W-1:0]      repair_way [REPAIRS];
  logic [ENTRY_W-1:0]    repair_data [REPAIRS];
  logic [4:0]            repair_age [REPAIRS];
  logic [REPAIRS-1:0]    repair_live;

  always_comb begin
    for (int i = 0; i < REPAIRS; i++) begin
      repair_live[i] = repair_state[i] == REPAIR_WAIT || repair_state[i] == REPAIR_READY;
    end
  end

  // Word of the last slot's replay or join, recorded for repair one cycle later
  logic                  candidate_valid;
  logic [BANK_W-1:0]     candidate_bank;
  logic [ROW_W-1:0]      candidate_row;
  logic [WAY_W-1:0]      candidate_way;

  // Read-back owners, stage 5 meets the read-back port
  logic [TAG_STAGES-1:0]      tag_valid;
  logic [TAG_STAGES-1:0]      tag_update;
  logic [TAG_STAGES-1:0][REPAIR_W-1:0] tag_index;

  logic [2:0]            since_forced;
  logic                  forced_issue;

  // Check stage
  logic [1:0]              check_lookup;
  logic [1:0][BANK_W-1:0]  check_bank;
  logic [1:0][ROW_W-1:0]   check_row;
  logic [1:0][WAYS-1:0]    check_skip;
  logic                    check_rebuilt;
  logic                    check_shared;
  logic [1:0]              pair_a;
  logic [1:0]              pair_b;
  logic                    flag_a0;
  logic [1:0]              check_blind;
  logic [1:0][WAY_W-1:0]   check_blind_way;
  logic                    flag_a1;
  logic                    need_a;
  logic [1:0]              pipes_a;
  logic [WAYS-1:0]         bank_ways_a;
  logic [WAYS-1:0]         flagged_a;
  logic [1:0][WAYS-1:0]    skip_a;
  logic                    separate_b;
  logic                    direct_b;
  logic                    rebuild_b;
  logic                    need_b;
  logic [1:0]              kind_b;
  logic [BANKS-1:0][WAYS-1:0] source_select_b;
  logic [WAYS-1:0]         parity_select_b;
  logic [WAYS-1:0]         flagged_b;
  logic [1:0][WAYS-1:0]    skip_b;
  logic [WAY_W-1:0]        readback_way_a;
  logic [WAY_W-1:0]        readback_way_b;

  assign check_lookup = record_valid[CHECK];
  assign check_bank = record_bank[CHECK];
  assign check_row = record_row[CHECK];
  assign check_skip = record_skip[CHECK];
  assign check_rebuilt = record_rebuilt[CHECK];
  assign check_shared = record_shared[CHECK];
  assign pair_a = check_bank[0][BANK_W-1:1];
  assign pair_b = check_bank[1][BANK_W-1:1];

  // Pipe 0, with pipe 1 when both shared its read. A replay or join compares
  // only the flagged ways, and the other ways come from the lookup's own read.
  // A blind lookup made no read, and every way that it did not take from
  // the pending-write buffer comes from the held row
  assign check_blind = record_blind[CHECK];
  assign check_blind_way = record_blind_way[CHECK];
  assign flag_a0 = check_lookup[0] && (flag_direct[2 * pair_a] || check_blind[0]);
  assign flag_a1 = check_shared && flag_direct[2 * pair_a + 1];
  assign need_a = flag_a0 || flag_a1;
  assign pipes_a = {flag_a1, flag_a0};
  assign bank_ways_a = flag_bank[check_bank[0] * WAYS +: WAYS];
  assign skip_a[0] = check_blind[0] ? check_skip[0] : ~(bank_ways_a & ~check_skip[0]);
  assign skip_a[1] = ~(bank_ways_a & ~check_skip[1]);
  assign flagged_a = (flag_a0 ? ~skip_a[0] : '0) | (flag_a1 ? ~skip_a[1] : '0);

  // Pipe 1 alone: a direct read of its own bank, or a rebuild whose sources
  // failed. The banks and ways that count are chosen from registers, so each
  // flag passes a single AND-OR on its way to flagged_b.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      source_select_b[b] = ((check_bank[1] == BANK_W'(b)) != check_rebuilt) ? ~check_skip[1] : '0;
    end
  end

  assign parity_select_b = check_rebuilt ? ~check_skip[1] : '0;

  always_comb begin
    flagged_b = (flag_parity & parity_select_b) | (check_blind[1] ? ~check_skip[1] : '0);
    for (int b = 0; b < BANKS; b++) begin
      flagged_b = flagged_b | (flag_bank[b * WAYS +: WAYS] & source_select_b[b]);
    end
  end

  assign separate_b = check_lookup[1] && !check_shared;
  assign direct_b = separate_b && !check_rebuilt && (flag_direct[2 * pair_b + 1] || check_blind[1]);
  assign rebuild_b = separate_b && check_rebuilt && |flagged_b;
  assign need_b = direct_b || rebuild_b;
  assign skip_b = {~flagged_b, {WAYS{1'b1}}};

  // The kind of pipe 1's need, taken from the register rather than from
  // rebuild_b. It differs only while need_b is low, and every use of kind_b,
  // join_b and covered_b is gated by need_b.
  assign kind_b = check_rebuilt ? KIND_DIRECT : KIND_REBUILD;

  assign readback_way_a = check_blind[0] ? check_blind_way[0] : lowest_way(flagged_a);
  assign readback_way_b = check_blind[1] ? check_blind_way[1] : lowest_way(flagged_b);

  // Direct-read failures for the counter, registered off the flag path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_errors <= '0;
    end else begin
      direct_errors <= 2'(check_lookup[0] && flag_direct[2 * pair_a]) + 2'(flag_a1)
                     + 2'(separate_b && !check_rebuilt && flag_direct[2 * pair_b + 1]);
    end
  end

  // Update read checks: old entry or parity entry of a changed way failed
  logic [BANK_W-1:0] check_update_bank;
  logic [WAYS-1:0]   check_update_ways;
  logic              check_update_old;
  logic              check_update_parity;

  assign check_update_bank = record_update_bank[CHECK];
  assign check_update_ways = record_update_ways[CHECK];
  assign check_update_old = |(flag_bank[check_update_bank * WAYS +: WAYS] & check_update_ways);
  assign check_update_parity = |(flag_parity & check_update_ways);
  assign check_valid = record_update[CHECK] && (check_update_old || check_update_parity);
  assign check_index = record_update_index[CHECK];
  assign check_old_failed = check_update_old;

  // Joins. A replay issued in this slot replaces the held row for the next one.
  // A lookup joins only a row of the kind it would replay with, because with
  // faults at two ways of the row the other kind is bad at its flagged ways.
  logic join_a;
  logic join_b;
  logic deferred_replays;
  logic fits_a;
  logic fits_b;
  logic [1:0]         queued_pipes;
  logic [2:0]         queue_count;
  logic [2:0]         queue_kept;

  // Rows in the parity partition as seen by a lookup that joins them
  typedef struct packed {
    logic              valid;
    logic [1:0]        kind;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0]  row;
    logic [WAYS-1:0]   ways;
  } hold_t;

  function automatic logic can_join(input hold_t hold, input logic [1:0] kind, input logic [BANK_W-1:0] bank,
                                    input logic [ROW_W-1:0] row, input logic [WAYS-1:0] flagged);
    return hold.valid && hold.kind == kind && hold.bank == bank && hold.row == row && !(|(flagged & ~hold.ways));
  endfunction

  hold_t held_now;
  hold_t previous_now;

  assign held_now = '{held_valid, held_kind, held_bank, held_row, held_ways};
  assign previous_now = '{previous_valid, previous_kind, previous_bank, previous_row, previous_ways};

  always_comb begin
    queued_pipes = '0;
    queue_count = '0;
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_valid[i]) begin
        queued_pipes = queued_pipes | queue_pipes[i];
        queue_count = queue_count + 3'd1;
      end
    end
  end

  // The oldest queued need is judged when it leaves, against the rows held
  // then, so the flags never reach this choice. It joins the held row, or the
  // previous row once its word's repair is recorded, and replays otherwise.
  logic [WAYS-1:0] head_flagged;
  logic            head_covered;
  logic            head_join;

  assign head_flagged = (queue_pipes[0][0] ? ~queue_skip[0][0] : '0) | (queue_pipes[0][1] ? ~queue_skip[0][1] : '0);

  always_comb begin
    head_covered = queue_kind[0] != KIND_REBUILD
                || (candidate_valid && candidate_bank == queue_bank[0] && candidate_row == queue_row[0]
                    && candidate_way == queue_readback_way[0]);
    for (int i = 0; i < REPAIRS; i++) begin
      if (repair_live[i] && repair_bank[i] == queue_bank[0] && repair_row[i] == queue_row[0]
          && repair_way[i] == queue_readback_way[0]) begin
        head_covered = 1'b1;
      end
    end
  end

  assign head_join = can_join(held_now, queue_kind[0], queue_bank[0], queue_row[0], head_flagged);
  assign deferred_previous = !head_join && head_covered
                          && can_join(previous_now, queue_kind[0], queue_bank[0], queue_row[0], head_flagged);
  assign deferred_kind = (head_join || deferred_previous) ? KIND_JOIN : queue_kind[0];

  assign queue_kept = deferred_valid ? queue_count - 3'd1 : 3'd0;

  // Queue room for no, one or two new entries, from registers
  logic full_now;
  logic full_one;
  logic full_two;

  assign full_now = queue_kept > 3'(QUEUE);
  assign full_one = queue_kept + 3'd1 > 3'(QUEUE);
  assign full_two = queue_kept + 3'd2 > 3'(QUEUE);

  assign join_a = held_valid && held_kind == KIND_REBUILD && held_bank == check_bank[0] && held_row == check_row[0]
               && !(|(flagged_a & ~held_ways));
  assign join_b = held_valid && held_kind == kind_b && held_bank == check_bank[1] && held_row == check_row[1]
               && !(|(flagged_b & ~held_ways));
  assign deferred_replays = deferred_valid && deferred_kind != KIND_JOIN;

  // A rider has no read-back of its own, so it rides only when its word is
  // already queued for repair. Otherwise it joins in a slot of its own.
  logic covered_a;
  logic covered_b;
  logic rides_a;
  logic rides_b;

  // Each way of the two rows is matched against the repair records from
  // registers, and the flags only pick the lowest flagged way's match. This
  // keeps the way encoder and the record compares off the flag path.
  logic [WAYS-1:0] recorded_a;
  logic [WAYS-1:0] recorded_b;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      recorded_a[w] = candidate_valid && candidate_bank == check_bank[0] && candidate_row == check_row[0]
                   && candidate_way == WAY_W'(w);
      recorded_b[w] = candidate_valid && candidate_bank == check_bank[1] && candidate_row == check_row[1]
                   && candidate_way == WAY_W'(w);
      for (int i = 0; i < REPAIRS; i++) begin
        if (repair_live[i] && repair_bank[i] == check_bank[0] && repair_row[i] == check_row[0]
            && repair_way[i] == WAY_W'(w)) begin
          recorded_a[w] = 1'b1;
        end
        if (repair_live[i] && repair_bank[i] == check_bank[1] && repair_row[i] == check_row[1]
            && repair_way[i] == WAY_W'(w)) begin
          recorded_b[w] = 1'b1;
        end
      end
    end
  end

  assign covered_a = |((check_blind[0] ? way_mask(check_blind_way[0]) : lowest_mask(flagged_a)) & recorded_a);
  assign covered_b = kind_b != KIND_REBUILD
                  || |((check_blind[1] ? way_mask(check_blind_way[1]) : lowest_mask(flagged_b)) & recorded_b);

  assign rides_a = join_a && (covered_a || !DEFER);
  assign rides_b = join_b && (covered_b || !DEFER);

  // A join can ride in the slot of the oldest queued entry, on a pipe with
  // nothing queued, so that every pipe gets its replay results in order
  assign fits_a = rides_a && !(|(pipes_a & queued_pipes));
  assign fits_b = rides_b && !queued_pipes[1];

  // A waiting lookup that has been held for two slots takes the next slot, so
  // a new need goes into the queue, and a forced slot or an update replay waits
  logic spent;

  assign spent = running && |budget_spent;

  // No lookup waits in a pipe's skid buffer at the other pipe's bucket, so the
  // other pipe can pass it
  logic [1:0] skid_clear;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      skid_clear[p] = 1'b1;
      for (int i = 0; i < 2; i++) begin
        if (skid_held[p][i] && skid_bank[p][i] == bucket_bank[1-p] && skid_row[p][i] == bucket_row[1-p]) begin
          skid_clear[p] = 1'b0;
        end
      end
    end
  end

  // Cycles in which each pipe held its lookup, over the last seven
  localparam int HELD_CYCLES = 7;

  logic [1:0][HELD_CYCLES-1:0] held_history;
  logic [1:0]                  held_twice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_history <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        held_history[p] <= {held_history[p][HELD_CYCLES-2:0], running && bucket_valid[p] && !issue[p]};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      held_twice[p] = 1'b0;
      for (int i = 0; i < HELD_CYCLES; i++) begin
        for (int j = i + 1; j < HELD_CYCLES; j++) begin
          held_twice[p] = held_twice[p] || (held_history[p][i] && held_history[p][j]);
        end
      end
    end
  end

  // A due forced slot or overdue update replay goes ahead of a single new need
  // at the held row, which is queued and leaves one slot later. Joins of one
  // flagged row would otherwise take every slot. The queued lookup and those
  // behind it leave one cycle late, so this waits while the queue is in use or
  // a pipe has held lookups twice in the last seven cycles, the longest wait
  // of a lookup that can still be delayed. That keeps every lookup within its
  // two-slot budget. The row compare is from registers, so the flags only pick
  // the command as before.
  logic replay_forced;
  logic slot_due;
  logic forced_first;
  logic overdue_first;
  logic drain;
  logic forced_first_a;
  logic forced_first_b;

  assign forced_first_a = forced_first && held_valid && held_kind == KIND_REBUILD && held_bank == check_bank[0]
                       && held_row == check_row[0];
  assign forced_first_b = forced_first && held_valid && held_kind == kind_b && held_bank == check_bank[1] && held_row == check_row[1];

  // A single join need goes ahead while a budget is spent, because its slot
  // issues the lookups of a normal one. With both lookups in one bank it
  // holds one pipe, as it would a slot later if it were queued. It is judged
  // on the held row alone, with all its ways, to keep the flags out of it.
  logic join_free;
  logic held_join_a;
  logic held_join_b;

  assign held_join_a = held_valid && held_kind == KIND_REBUILD && held_bank == check_bank[0] && held_row == check_row[0]
                    && &held_ways;
  assign held_join_b = held_valid && held_kind == kind_b && held_bank == check_bank[1] && held_row == check_row[1]
                    && &held_ways;

  assign join_free = need_a ? held_join_a && !need_b : need_b && held_join_b;

  // Replay selection. The oldest queued entry goes first. A join rides beside
  // a replay on the other pipe and compares the row that the replay replaces.
  // A need that finds the queue full fails.
  logic take_a;
  logic take_b;
  logic ride_a;
  logic ride_b;
  logic defer_a;
  logic defer_b;
  logic fail_a;
  logic fail_b;

  always_comb begin
    take_a = 1'b0;
    take_b = 1'b0;
    ride_a = 1'b0;
    ride_b = 1'b0;
    defer_a = 1'b0;
    defer_b = 1'b0;
    fail_a = 1'b0;
    fail_b = 1'b0;
    if (deferred_valid) begin
      if (need_a && fits_a) begin
        ride_a = 1'b1;
        defer_b = need_b;
      end else if (need_b && fits_b) begin
        ride_b = 1'b1;
        defer_a = need_a;
      end else begin
        defer_a = need_a;
        defer_b = need_b;
      end
    end else if ((spent && !join_free) || overdue_first || (need_a ? forced_first_a && !need_b : forced_first_b)) begin
      defer_a = need_a;
      defer_b = need_b;
    end else if (need_a && need_b) begin
      if (rides_a && !join_b) begin
        take_b = 1'b1;
        ride_a = 1'b1;
      end else if (rides_b && !join_a) begin
        take_a = 1'b1;
        ride_b = 1'b1;
      end else if (join_b && !join_a) begin
        take_b = 1'b1;
        defer_a = DEFER;
        fail_a = !DEFER;
      end else begin
        take_a = 1'b1;
        defer_b = DEFER;
        fail_b = !DEFER;
      end
    end else begin
      take_a = need_a;
      take_b = need_b;
    end
    if (defer_a ? full_one : full_now) begin
      defer_a = 1'b0;
      fail_a = 1'b1;
    end
    if (defer_a && defer_b ? full_two : (defer_a || defer_b ? full_one : full_now)) begin
      defer_b = 1'b0;
      fail_b = 1'b1;
    end
  end

  // The lookup replay or join of this slot, for the replay bookkeeping
  logic                 lookup_now;
  logic [1:0]           now_kind;
  logic [BANK_W-1:0]    now_bank;
  logic [ROW_W-1:0]     now_row;
  logic [WAY_W-1:0]     now_readback_way;
  logic                 replay_now;
  logic                 now_previous;
  logic                 now_blind;

  always_comb begin
    if (deferred_valid) begin
      now_kind = deferred_kind;
      now_bank = deferred_bank;
      now_row = deferred_row;
      now_readback_way = deferred_readback_way;
    end else if (take_a) begin
      now_kind = join_a ? KIND_JOIN : KIND_REBUILD;
      now_bank = check_bank[0];
      now_row = check_row[0];
      now_readback_way = readback_way_a;
    end else begin
      now_kind = join_b ? KIND_JOIN : kind_b;
      now_bank = check_bank[1];
      now_row = check_row[1];
      now_readback_way = readback_way_b;
    end
  end

  assign lookup_now = deferred_valid || take_a || take_b;
  assign now_previous = deferred_valid && deferred_previous;
  assign now_blind = deferred_valid ? queue_blind[0] : (take_a ? check_blind[0] : check_blind[1]);
  assign replay_now = lookup_now && now_kind != KIND_JOIN;

  // Fates of the check stage's lookups
  logic [1:0] fate_waiting_now;
  logic [1:0] fate_failed_now;

  always_comb begin
    fate_waiting_now[0] = flag_a0 && (take_a || ride_a || defer_a);
    fate_failed_now[0] = flag_a0 && fail_a;
    if (check_shared) begin
      fate_waiting_now[1] = flag_a1 && (take_a || ride_a || defer_a);
      fate_failed_now[1] = flag_a1 && fail_a;
    end else begin
      fate_waiting_now[1] = need_b && (take_b || ride_b || defer_b);
      fate_failed_now[1] = need_b && fail_b;
    end
  end

  // Normal slot, from registers only
  logic                 lookup0;
  logic                 lookup1;
  logic                 same_bank;
  logic                 same_row;
  logic                 conflict;
  logic                 read_ready;
  logic                 forced_write;
  logic                 forced_read;
  logic                 forced;
  logic [BANK_W-1:0]    forced_bank;
  logic [BANKS-1:0]     lookup_busy;
  logic [1:0]           normal_issue;
  logic                 normal_rebuild;
  logic                 normal_repair;
  logic                 slot_repair;
  logic                 normal_write;
  logic                 normal_read;
  logic [1:0]           join_issue;
  logic                 repair_ready;
  logic [REPAIR_W-1:0]  repair_index;
  logic                 forced_repair;
  logic [REPAIR_W-1:0]  overdue_index;
  logic [REPAIR_W-1:0]  repair_slot_index;

  assign lookup0 = running && bucket_valid[0];
  assign lookup1 = running && bucket_valid[1];
  assign same_bank = bucket_bank[0] == bucket_bank[1];
  assign same_row = bucket_row[0] == bucket_row[1];
  assign conflict = lookup0 && lookup1 && same_bank && !same_row;
  assign read_ready = running && head_ready && free_valid && !row_busy;
  assign forced_write = write_valid && write_overdue;
  assign forced_read = read_ready && head_overdue;
  // No forced slot is taken within four slots of a lookup replay, nor while
  // the blind lookups of a repaired row are still in flight, because the
  // joins that follow can still hold the lookups once each
  logic replay_recent;
  logic blind_recent;
  logic repair_only;

  assign replay_recent = |record_held;
  assign blind_recent = |record_blind && ((grace_count != '0 && !held_live) || !(|blind_match));
  assign repair_only = !forced_write && forced_repair;
  assign replay_forced = running && replay_valid && replay_overdue;

  // Slots that a due request has waited. The waits after a replay or blind
  // lookups end after URGENT_SLOTS, so that two replays cannot put the slot
  // off twice. From OVERDUE_SLOTS the slot goes even while a budget is spent,
  // which only more than two parity errors within 12 cycles keep up so long.
  localparam int URGENT_SLOTS = 3;
  localparam int OVERDUE_SLOTS = 4;

  logic       due_any;
  logic [2:0] due_wait;
  logic       urgent;
  logic       overdue;
  logic       due_open;

  assign due_any = running && since_forced >= 3'(FORCE_SPACING)
                && (forced_write || forced_repair || forced_read || replay_forced);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_wait <= '0;
    end else if (!due_any || forced_issue) begin
      due_wait <= '0;
    end else if (due_wait != '1) begin
      due_wait <= due_wait + 3'd1;
    end
  end

  assign urgent = due_wait >= 3'(URGENT_SLOTS);
  assign overdue = due_wait >= 3'(OVERDUE_SLOTS);
  assign due_open = overdue || (!spent && (urgent || (!replay_recent && !(blind_recent && !repair_only))));
  assign forced = since_forced >= 3'(FORCE_SPACING) && due_open && (forced_write || forced_repair || forced_read);
  assign slot_due = due_any && due_open;
  assign forced_first = slot_due && !deferred_valid && (urgent || !(|held_twice));

  // An overdue slot goes ahead of every new need, which is queued and leaves
  // one slot later, and keeps the lookups back while the queue drains, since
  // each lookup issued could make another need. An urgent one goes ahead of
  // a single new need at the held row even when lookups were held twice.
  assign overdue_first = overdue && !deferred_valid;
  assign drain = overdue && deferred_valid;

  always_comb begin
    if (forced_write) begin
      forced_bank = write_bank;
    end else if (forced_repair) begin
      forced_bank = repair_bank[overdue_index];
    end else begin
      forced_bank = head_bank;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_busy[b] = conflict
                    || (lookup0 && bucket_bank[0] == BANK_W'(b))
                    || (lookup1 && bucket_bank[1] == BANK_W'(b));
    end
  end

  // Lowest repair whose bank the lookups leave free
  always_comb begin
    repair_ready = 1'b0;
    repair_index = '0;
    for (int i = REPAIRS - 1; i >= 0; i--) begin
      if (repair_state[i] == REPAIR_READY && !lookup_busy[repair_bank[i]]) begin
        repair_ready = 1'b1;
        repair_index = REPAIR_W'(i);
      end
    end
  end

  // Lowest repair that has waited too long for its bank
  always_comb begin
    forced_repair = 1'b0;
    overdue_index = '0;
    for (int i = REPAIRS - 1; i >= 0; i--) begin
      if (repair_state[i] == REPAIR_READY && repair_age[i] >= 5'(REPAIR_PATIENCE)) begin
        forced_repair = 1'b1;
        overdue_index = REPAIR_W'(i);
      end
    end
  end

  assign repair_slot_index = forced ? overdue_index : repair_index;

  // A ready repair also goes with a lookup replay or join that leaves its
  // bank idle, when the write bus is free. Replays of flagged rows looked up
  // in turn would otherwise keep the bank busy until the lookups stop.
  logic                ride_ready;
  logic [REPAIR_W-1:0] ready_index;
  logic [REPAIR_W-1:0] ride_index;
  logic                ride_ok;
  logic [1:0]          ride_busy;
  logic                repair_issue;

  // The held row's ready repair rides first, as the early repair takes it
  always_comb begin
    ride_ready = 1'b0;
    ready_index = '0;
    for (int i = REPAIRS - 1; i >= 0; i--) begin
      if (repair_state[i] == REPAIR_READY) begin
        ride_ready = 1'b1;
        ready_index = REPAIR_W'(i);
      end
    end
    if (early_ready) begin
      ready_index = early_index;
    end
  end

  assign ride_index = slot_repair ? repair_slot_index : ready_index;
  assign ride_ok = running && !replay_valid && !normal_write && !normal_read && (normal_repair || ride_ready);
  assign ride_busy = {lookup1 && bucket_bank[1] == repair_bank[ride_index], lookup0 && bucket_bank[0] == repair_bank[ride_index]};

  // Blind lookups. With both lookups in one bank at different rows, a lookup
  // at the held row while a word of that row waits for repair issues without
  // reading, and the other pipe reads the bank. Its read would fail parity,
  // so it is served by a join of the held row four slots later, with the
  // flipped way known from the repair record. Without this, every lookup of
  // the row would cost one of the pipes a slot until the word is repaired.
  // Pipe 1 goes blind only in a join slot, since a normal slot rebuilds it.
  logic                  blind0;
  logic                  blind1;

  // Lookups stay blind for a few cycles after the held row's repair is
  // written, so that the joins still in flight do not meet lookups that read
  // the bank in four slots in a row, one pipe held in each
  localparam int GRACE = 4;

  // Live repair of the held row, registered so that only the held row's
  // compare stays on the path from the bucket registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_live <= 1'b0;
    end else begin
      held_live <= 1'b0;
      for (int i = 0; i < REPAIRS; i++) begin
        if (repair_live[i] && repair_bank[i] == held_bank && repair_row[i] == held_row) begin
          held_live <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = REPAIRS - 1; i >= 0; i--) begin
      if (repair_live[i] && repair_bank[i] == held_bank && repair_row[i] == held_row) begin
        held_live_way <= repair_way[i];
      end
    end
  end

  // Early repair. With both lookups in one bank at different rows and pipe
  // 0 at the held row, whose ready repair is waiting, pipe 0 waits and the
  // repair takes its bank beside pipe 1's rebuild. Pipe 0's read would fail
  // parity again and make one more join, and joins would hold one of the
  // pipes in every other slot until the forced repair. The match with the
  // held row is registered, and a replay in the last slot voids it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= 1'b0;
      for (int i = 0; i < REPAIRS; i++) begin
        if (repair_state[i] == REPAIR_READY && repair_bank[i] == held_bank && repair_row[i] == held_row
            && !replay_now) begin
          early_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = REPAIRS - 1; i >= 0; i--) begin
      if (repair_state[i] == REPAIR_READY && repair_bank[i] == held_bank && repair_row[i] == held_row) begin
        early_index <= REPAIR_W'(i);
      end
    end
  end

  assign early_ready = early_valid && repair_state[early_index] == REPAIR_READY;
  assign early_repair = early_ready && conflict && !blind0
                     && held_valid && held_kind == KIND_REBUILD && held_bank == bucket_bank[0] && held_row == bucket_row[0]
                     && !budget_spent[0] && skid_clear[0] && !replay_valid && !forced;

  // The grace runs out four cycles after the held row's repair record is
  // gone, its repair written or cancelled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grace_count <= '0;
    end else if (clearing) begin
      grace_count <= '0;
    end else if (held_live) begin
      grace_count <= 3'(GRACE);
    end else if (grace_count != '0) begin
      grace_count <= grace_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (held_live) begin
      grace_way <= held_live_way;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      blind_match[p] = (held_live || grace_count != '0) && held_valid && held_clean && held_kind == KIND_REBUILD
                    && held_bank == bucket_bank[p] && held_row == bucket_row[p];
      blind_ways[p] = held_live ? held_live_way : grace_way;
    end
  end

  assign blind0 = conflict && blind_match[0];
  assign blind1 = conflict && blind_match[1];

  // A forced slot holds a pipe that reads the forced bank, and pipe 1 when it
  // would be rebuilt. Pipe 1 that reads another bank goes as in a normal slot
  // if it passes no earlier lookup of its bucket.
  always_comb begin
    if (forced) begin
      normal_issue[0] = lookup0 && bucket_bank[0] != forced_bank;
      normal_issue[1] = lookup1 && bucket_bank[1] != forced_bank && !conflict
                     && (bucket_bank[0] != forced_bank || skid_clear[0]);
      normal_rebuild = 1'b0;
      slot_repair = !forced_write && forced_repair;
      normal_write = forced_write;
      normal_read = !forced_write && !forced_repair;
    end else begin
      normal_issue[0] = lookup0 && !early_repair;
      normal_issue[1] = lookup1;
      normal_rebuild = conflict && !blind0;
      slot_repair = !replay_valid && repair_ready;
      normal_write = !replay_valid && !slot_repair && write_valid && !conflict && !lookup_busy[write_bank];
      normal_read = !replay_valid && !slot_repair && !normal_write && read_ready && !conflict && !lookup_busy[head_bank];
    end
  end

  // The early repair's write comes from registers alone, so that the bucket
  // compares only gate it
  assign normal_repair = slot_repair || early_repair;

  // A join slot has no rebuild, so with both lookups in one bank at different
  // rows and neither blind, one pipe waits. Pipe 0 waits unless its budget
  // is spent, because its flagged direct reads are what make joins, and a
  // slot in which it waits makes none four slots later. Pipe 1 then passes
  // it, so its skid buffer must hold nothing but its bucket stage's key.
  // A due forced repair needs only its bank and the write bus, so it takes a
  // join slot as it would a normal one, where a queued join may hold the slot
  // for as long as the lookups come.
  logic join_hold0;
  logic join_forced;

  assign join_hold0 = !budget_spent[0] && skid_clear[0];
  assign join_forced = forced && !forced_write && forced_repair && !replay_valid;
  assign join_issue[0] = lookup0 && !drain && (join_forced ? bucket_bank[0] != forced_bank || blind_match[0]
                                                 : !(conflict && !blind0 && !blind1 && join_hold0));
  assign join_issue[1] = lookup1 && !drain && !join_forced && !(conflict && !blind0 && !blind1 && !join_hold0);

  // Candidate commands, all formed from registers
  typedef struct packed {
    logic [BANKS-1:0][1:0]       bank_op;
    logic [BANKS-1:0][ROW_W-1:0] bank_row;
    logic [BANKS-1:0]            bus_enable;
    logic [BANKS-1:0][WAYS-1:0]  write_ways;
    logic [BANKS-1:0][WAYS-1:0]  zero_ways;
    logic [1:0]                  lookup_valid;
    logic [2:0]                  parity_op;
    logic [ROW_W-1:0]            parity_row;
    logic                        include_parity;
    logic [1:0]                  replay_pipes;
    logic [1:0][AGE_W-1:0]       replay_age;
    logic [1:0]                  replay_previous;
    logic [1:0][WAYS-1:0]        replay_skip_ways;
    logic [1:0]                  update_op;
    logic [WAY_W-1:0]            update_way;
    logic [WAY_W-1:0]            update_dest_way;
    logic [1:0]                  buffer_index;
    logic [WAY_W-1:0]            readback_way;
    logic [1:0]                  issue;
    logic                        rebuilt;
    logic                        grant;
    logic                        write;
    logic                        repair;
    logic                        forced;
    logic                        update_replay;
    logic [1:0]                  blind;
    logic [1:0]                  taken;
  } command_t;

  // Direct reads of the issued lookups, and the other banks for a rebuild
  function automatic command_t lookup_command(input logic [1:0] lookup_issue, input logic rebuild, input logic [1:0] blind,
                                              input logic [1:0][BANK_W-1:0] banks, input logic [1:0][ROW_W-1:0] rows);
    command_t command;
    command = '0;
    command.issue = lookup_issue;
    command.rebuilt = rebuild;
    command.blind = blind & lookup_issue;
    command.lookup_valid = {lookup_issue[1] && !rebuild && !blind[1], lookup_issue[0] && !blind[0]};
    command.taken = {lookup1 && !lookup_issue[1], lookup0 && !lookup_issue[0]};
    for (int b = 0; b < BANKS; b++) begin
      if (rebuild && banks[0] != BANK_W'(b)) begin
        command.bank_op[b] = BANK_READ;
        command.bank_row[b] = rows[1];
        command.bus_enable[b] = 1'b1;
      end
      if (lookup_issue[1] && !rebuild && !blind[1] && banks[1] == BANK_W'(b)) begin
        command.bank_op[b] = BANK_READ;
        command.bank_row[b] = rows[1];
      end
      if (lookup_issue[0] && !blind[0] && banks[0] == BANK_W'(b)) begin
        command.bank_op[b] = BANK_READ;
        command.bank_row[b] = rows[0];
      end
    end
    if (rebuild) begin
      command.parity_op = PARITY_LOOKUP_REBUILD;
      command.parity_row = rows[1];
      command.include_parity = 1'b1;
    end
    return command;
  endfunction

  // A stolen slot reads every bank but the named one onto the buses, or only
  // the named one for a direct replay
  function automatic command_t stolen_command(input logic [BANK_W-1:0] bank, input logic [ROW_W-1:0] row,
                                              input logic direct);
    command_t command;
    command = '0;
    command.taken = 2'b11;
    for (int b = 0; b < BANKS; b++) begin
      if ((bank == BANK_W'(b)) == direct) begin
        command.bank_op[b] = BANK_READ;
        command.bus_enable[b] = 1'b1;
      end
      command.bank_row[b] = row;
    end
    command.parity_row = row;
    return command;
  endfunction

  // Ready repair on a bank that the slot leaves idle. The bank is judged from
  // the replay's kind and the bucket registers rather than from the slot's
  // own bank operations, which keeps the test short.
  function automatic command_t add_repair(input command_t slot, input logic [1:0] kind, input logic [BANK_W-1:0] bank,
                                          input logic [1:0] served);
    command_t command;
    command = slot;
    if (ride_ok && (kind == KIND_JOIN ? !(|ride_busy) || join_forced
                                      : !(|(ride_busy & ~served)) && (repair_bank[ride_index] == bank) == (kind == KIND_REBUILD))) begin
      command.bank_op[repair_bank[ride_index]] = BANK_WRITE;
      command.bank_row[repair_bank[ride_index]] = repair_row[ride_index];
      command.write_ways[repair_bank[ride_index]] = way_mask(repair_way[ride_index]);
      command.repair = 1'b1;
    end
    return command;
  endfunction

  // A lookup replay leaves idle the replayed bank of a rebuild, or every other
  // bank of a direct read, and the lookup of a pipe that the replay does not
  // serve reads such a bank as in a normal slot. It must not pass a lookup of
  // the same bucket accepted before it, so it goes only at another bucket than
  // the other pipe's, and only while that pipe's skid buffer is empty or holds
  // the same key as its bucket stage (a lookup still in the pin register was
  // accepted after it).
  function automatic command_t add_lookups(input command_t slot, input logic [1:0] kind, input logic [BANK_W-1:0] bank,
                                           input logic [1:0] served);
    command_t   command;
    logic [1:0] lookup_issue;
    command = slot;
    for (int p = 0; p < 2; p++) begin
      lookup_issue[p] = (p == 0 ? lookup0 : lookup1) && !served[p] && !drain && (bucket_bank[p] == bank) == (kind == KIND_REBUILD)
                     && skid_clear[1-p] && !((p == 0 ? lookup1 : lookup0) && same_bank && same_row);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < 2; p++) begin
        if (lookup_issue[p] && bucket_bank[p] == BANK_W'(b)) begin
          command.bank_op[b] = BANK_READ;
          command.bank_row[b] = bucket_row[p];
        end
      end
    end
    command.issue = lookup_issue;
    command.lookup_valid = lookup_issue;
    command.taken = {lookup1 && !lookup_issue[1], lookup0 && !lookup_issue[0]};
    return command;
  endfunction

  // Lookup replay or join. A join keeps the slot's direct lookups.
  function automatic command_t replay_command(input logic [1:0] kind, input logic [BANK_W-1:0] bank,
                                              input logic [ROW_W-1:0] row, input logic [1:0] pipes,
                                              input logic [1:0][WAYS-1:0] skip, input logic [AGE_W-1:0] age,
                                              input logic previous, input command_t join_lookups);
    command_t command;
    if (kind == KIND_JOIN) begin
      command = join_lookups;
      command.parity_op = PARITY_JOIN;
      command.parity_row = row;
      command.replay_previous = previous ? pipes : 2'b00;
    end else begin
      command = add_lookups(stolen_command(bank, row, kind == KIND_DIRECT), kind, bank, pipes);
      command.parity_op = PARITY_REPLAY;
      command.include_parity = kind == KIND_REBUILD;
    end
    command.replay_pipes = pipes;
    command.replay_age = {age, age};
    command.replay_skip_ways = skip;
    return add_repair(command, kind, bank, pipes);
  endfunction

  // A join beside the slot's replay or join, on its own pipes. With a replay
  // in the slot it compares the previous row.
  function automatic command_t add_rider(input command_t slot, input logic [1:0] pipes, input logic [1:0][WAYS-1:0] skip,
                                         input logic [AGE_W-1:0] age, input logic previous);
    command_t command;
    command = slot;
    for (int p = 0; p < 2; p++) begin
      if (pipes[p]) begin
        command.replay_pipes[p] = 1'b1;
        command.replay_skip_ways[p] = skip[p];
        command.replay_age[p] = age;
        command.replay_previous[p] = previous;
      end
    end
    return command;
  endfunction


  command_t normal_command;
  command_t update_command;
  command_t quiet_command;
  command_t join_lookups;
  command_t deferred_command;
  command_t deferred_ride_command;
  command_t a_command;
  command_t b_command;
  command_t both_command;
  command_t command;

  // Table clear, or lookups with a forced or free update read, pending write or repair
  always_comb begin
    normal_command = lookup_command(normal_issue, normal_rebuild, {1'b0, blind0 && !forced}, bucket_bank, bucket_row);
    normal_command.grant = normal_read;
    normal_command.write = normal_write;
    normal_command.repair = normal_repair;
    normal_command.forced = forced;
    normal_command.taken = {forced, forced || (early_repair && !clearing)};
    normal_command.update_op = head_op;
    normal_command.update_way = head_way;
    normal_command.update_dest_way = head_dest_way;
    normal_command.buffer_index = free_index;
    normal_command.readback_way = head_way;
    for (int b = 0; b < BANKS; b++) begin
      if (normal_read && head_bank == BANK_W'(b)) begin
        normal_command.bank_op[b] = BANK_READ;
        normal_command.bank_row[b] = head_row;
        normal_command.bus_enable[b] = 1'b1;
      end
      if (normal_write && write_bank == BANK_W'(b)) begin
        normal_command.bank_op[b] = BANK_WRITE;
        normal_command.bank_row[b] = write_row;
        normal_command.write_ways[b] = write_ways;
        normal_command.zero_ways[b] = write_zero_ways;
      end
      if (slot_repair && repair_bank[repair_slot_index] == BANK_W'(b)) begin
        normal_command.bank_op[b] = BANK_WRITE;
        normal_command.bank_row[b] = repair_row[repair_slot_index];
        normal_command.write_ways[b] = way_mask(repair_way[repair_slot_index]);
      end
      if (early_repair && repair_bank[ready_index] == BANK_W'(b)) begin
        normal_command.bank_op[b] = BANK_WRITE;
        normal_command.bank_row[b] = repair_row[ready_index];
        normal_command.write_ways[b] = way_mask(repair_way[ready_index]);
      end
    end
    if (normal_read) begin
      normal_command.parity_op = PARITY_UPDATE_READ;
      normal_command.parity_row = head_row;
    end else if (normal_write) begin
      normal_command.parity_op = PARITY_WRITE;
      normal_command.parity_row = write_row;
      normal_command.buffer_index = write_index;
    end
    if (clearing) begin
      normal_command = '0;
      for (int b = 0; b < BANKS; b++) begin
        normal_command.bank_op[b] = BANK_WRITE;
        normal_command.bank_row[b] = clear_row;
        normal_command.write_ways[b] = '1;
        normal_command.zero_ways[b] = '1;
      end
      normal_command.parity_op = PARITY_CLEAR;
      normal_command.parity_row = clear_row;
    end
  end

  // Replay of an update read whose old data or parity failed
  always_comb begin
    update_command = stolen_command(replay_bank, replay_row, 1'b0);
    update_command.parity_op = PARITY_UPDATE_READ;
    update_command.include_parity = 1'b1;
    update_command.update_op = replay_op;
    update_command.update_way = replay_way;
    update_command.update_dest_way = replay_dest_way;
    update_command.buffer_index = replay_index;
    update_command.readback_way = replay_way;
    update_command.update_replay = 1'b1;
    update_command.forced = slot_due;
  end

  // An update replay waits with the forced slot, and the write bus stays with
  // its buffer entry, so the normal slot it leaves carries lookups alone
  assign quiet_command = (running && replay_valid && (!spent || overdue)) ? update_command : normal_command;
  always_comb begin
    join_lookups = lookup_command(join_issue, 1'b0, join_forced ? {1'b0, blind_match[0] && bucket_bank[0] == forced_bank}
                                                                : {blind1, blind0}, bucket_bank, bucket_row);
    join_lookups.forced = join_forced;
    join_lookups.taken = join_forced ? 2'b11 : join_lookups.taken;
  end

  // The read-back way of a new replay comes from the flags themselves. The
  // join and the replay of each pipe are built apart, from registers, so that
  // join_a and join_b only pick between them.
  command_t a_join;
  command_t a_replay;
  command_t a_raw;
  command_t b_join;
  command_t b_replay;
  command_t b_raw;

  always_comb begin
    deferred_command = replay_command(deferred_kind, deferred_bank, deferred_row, deferred_pipes, deferred_skip, deferred_age,
                                      deferred_previous, join_lookups);
    deferred_command.readback_way = deferred_readback_way;
    a_join = replay_command(KIND_JOIN, check_bank[0], check_row[0], pipes_a, skip_a, NEW_AGE, 1'b0, join_lookups);
    a_join.readback_way = readback_way_a;
    a_replay = replay_command(KIND_REBUILD, check_bank[0], check_row[0], pipes_a, skip_a, NEW_AGE, 1'b0, join_lookups);
    a_replay.readback_way = readback_way_a;
    b_join = replay_command(KIND_JOIN, check_bank[1], check_row[1], 2'b10, skip_b, NEW_AGE, 1'b0, join_lookups);
    b_join.readback_way = readback_way_b;
    b_replay = replay_command(check_rebuilt ? KIND_DIRECT : KIND_REBUILD, check_bank[1], check_row[1], 2'b10, skip_b, NEW_AGE,
                              1'b0, join_lookups);
    b_replay.readback_way = readback_way_b;
    a_raw = join_a ? a_join : a_replay;
    b_raw = join_b ? b_join : b_replay;
    if (ride_a) begin
      deferred_ride_command = add_rider(deferred_command, pipes_a, skip_a, NEW_AGE, deferred_replays);
      both_command = add_rider(b_raw, pipes_a, skip_a, NEW_AGE, 1'b1);
    end else begin
      deferred_ride_command = add_rider(deferred_command, 2'b10, skip_b, NEW_AGE, deferred_replays);
      if (ride_b) begin
        both_command = add_rider(a_raw, 2'b10, skip_b, NEW_AGE, 1'b1);
      end else begin
        both_command = take_b ? b_raw : a_raw;
      end
    end
    if (spent) begin
      both_command = quiet_command;
    end

    // A single join goes ahead of a spent budget, and a forced slot ahead of
    // a single need at the held row
    a_command = join_a ? (forced_first_a ? quiet_command : a_join)
                       : ((spent || forced_first_a) ? quiet_command : a_replay);
    b_command = join_b ? (forced_first_b ? quiet_command : b_join)
                       : ((spent || forced_first_b) ? quiet_command : b_replay);
  end

  // The flags pick the command
  always_comb begin
    if (deferred_valid) begin
      command = (ride_a || ride_b) ? deferred_ride_command : deferred_command;
    end else if (overdue_first) begin
      command = quiet_command;
    end else if (need_a) begin
      command = need_b ? both_command : a_command;
    end else begin
      command = need_b ? b_command : quiet_command;
    end
  end

  // Slot outcome
  logic       repair_create;
  logic       repair_free;
  logic [REPAIR_W-1:0] repair_free_index;
  logic       repair_known;
  logic       repair_kind;

  // A word already queued for repair is not queued twice
  always_comb begin
    repair_free = 1'b0;
    repair_free_index = '0;
    repair_known = 1'b0;
    for (int i = REPAIRS - 1; i >= 0; i--) begin
      if (repair_state[i] == REPAIR_IDLE) begin
        repair_free = 1'b1;
        repair_free_index = REPAIR_W'(i);
      end else if (repair_live[i] && repair_bank[i] == candidate_bank && repair_row[i] == candidate_row
                   && repair_way[i] == candidate_way) begin
        repair_known = 1'b1;
      end
    end
  end

  assign issue = command.issue;
  assign issue_rebuilt = command.rebuilt;
  assign slot_taken = command.taken;
  assign grant = command.grant;
  assign write_issue = command.write;
  assign repair_issue = command.repair;
  assign forced_issue = command.forced;
  assign replay_issue = command.update_replay;
  // A join of a replayed direct read repairs its word from the held row. A
  // join of the previous row comes only after that word's repair was recorded.
  // A blind lookup's word was recorded before it issued, and once that repair
  // is written the join must not record it again, or the row would stay blind.
  assign repair_kind = now_kind == KIND_REBUILD
                    || (now_kind == KIND_JOIN && !now_previous && !now_blind && held_kind == KIND_REBUILD);

  // The repair record is written one cycle after the slot, to keep the flags
  // out of the record compare. Its read-back is tagged one stage later to match.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= lookup_now && repair_kind;
    end
  end

  always_ff @(posedge clk) begin
    candidate_bank <= now_bank;
    candidate_row <= now_row;
    candidate_way <= now_readback_way;
  end

  assign repair_create = candidate_valid && repair_free && !repair_known;

  // Next command
  assign next_bank_op = command.bank_op;
  assign next_bank_row = command.bank_row;
  assign next_bus_enable = command.bus_enable;
  assign next_write_ways = command.write_ways;
  assign next_zero_ways = command.zero_ways;
  assign next_lookup_valid = command.lookup_valid;
  assign next_lookup_bank = bucket_bank;
  assign next_lookup_skip = forward_skip;
  assign next_parity_op = command.parity_op;
  assign next_parity_row = command.parity_row;
  assign next_include_parity = command.include_parity;
  assign next_pipe = 1'b1;
  assign next_skip_ways = forward_skip[1];
  assign next_replay_pipes = command.replay_pipes;
  assign next_replay_age = command.replay_age;
  assign next_replay_previous = command.replay_previous;
  assign next_replay_skip_ways = command.replay_skip_ways;
  assign next_update_op = command.update_op;
  assign next_update_way = command.update_way;
  assign next_update_dest_way = command.update_dest_way;
  assign next_buffer_index = command.buffer_index;
  assign next_readback_way = command.readback_way;

  // The write bus does not depend on the flags. Lookup replays and joins use
  // it only for a repair that goes with them.
  always_comb begin
    if (replay_valid || normal_write) begin
      next_write_entry = buffer_entry;
    end else if (normal_read) begin
      next_write_entry = head_entry;
    end else begin
      next_write_entry = repair_data[ride_index];
    end
  end

  // Slot records
  logic [WAYS-1:0] head_ways;

  assign head_ways = way_mask(head_way) | (head_op == UPDATE_MOVE ? way_mask(head_dest_way) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_rebuilt <= '0;
      record_shared <= '0;
      record_update <= '0;
      record_blind <= '0;
      record_held <= '0;
    end else begin
      record_valid[0] <= issue;
      record_rebuilt[0] <= issue_rebuilt;
      record_shared[0] <= issue[0] && issue[1] && same_bank && same_row;
      record_update[0] <= grant;
      record_blind[0] <= command.blind;
      record_held[0] <= replay_now && now_kind == KIND_REBUILD;
      for (int s = 1; s < RECORDS; s++) begin
        record_blind[s] <= record_blind[s-1];
        record_held[s] <= record_held[s-1];
        record_valid[s] <= record_valid[s-1];
        record_rebuilt[s] <= record_rebuilt[s-1];
        record_shared[s] <= record_shared[s-1];
        record_update[s] <= record_update[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    record_bank[0] <= bucket_bank;
    record_row[0] <= bucket_row;
    record_skip[0] <= forward_skip;
    record_update_bank[0] <= head_bank;
    record_update_ways[0] <= head_ways;
    record_update_index[0] <= free_index;
    record_blind_way[0] <= blind_ways;
    for (int s = 1; s < RECORDS; s++) begin
      record_blind_way[s] <= record_blind_way[s-1];
      record_bank[s] <= record_bank[s-1];
      record_row[s] <= record_row[s-1];
      record_skip[s] <= record_skip[s-1];
      record_update_bank[s] <= record_update_bank[s-1];
      record_update_ways[s] <= record_update_ways[s-1];
      record_update_index[s] <= record_update_index[s-1];
    end
  end

  // Replay queue. The oldest entry leaves with every slot, and new entries go
  // in behind the others.
  logic               queue_a;
  logic               queue_b;
  logic [QUEUE-1:0]   place_kept;
  logic [QUEUE-1:0]   place_next;
  logic [QUEUE-1:0]   write_a;
  logic [QUEUE-1:0]   write_b;

  assign queue_a = DEFER && defer_a;
  assign queue_b = DEFER && defer_b;

  // Both places are decoded from registers, so queue_a and queue_b only gate
  // them. Pipe 1's need goes in behind pipe 0's when both are queued.
  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      place_kept[i] = queue_kept == 3'(i);
      place_next[i] = queue_kept + 3'd1 == 3'(i);
    end
  end

  assign write_a = queue_a ? place_kept : '0;
  assign write_b = !queue_b ? '0 : (queue_a ? place_next : place_kept);

  // The queue is filled from the head, so it shifts on every edge
  logic [QUEUE-1:0] queue_shifted;

  assign queue_shifted = {1'b0, queue_valid[QUEUE-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_valid[i] <= queue_shifted[i] || write_a[i] || write_b[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE - 1; i++) begin
      queue_kind[i] <= queue_kind[i+1];
      queue_bank[i] <= queue_bank[i+1];
      queue_row[i] <= queue_row[i+1];
      queue_pipes[i] <= queue_pipes[i+1];
      queue_skip[i] <= queue_skip[i+1];
      queue_readback_way[i] <= queue_readback_way[i+1];
      queue_age[i] <= queue_age[i+1];
      queue_blind[i] <= queue_blind[i+1];
    end
    for (int i = 0; i < QUEUE; i++) begin
      if (write_a[i]) begin
        queue_kind[i] <= KIND_REBUILD;
        queue_bank[i] <= check_bank[0];
        queue_row[i] <= check_row[0];
        queue_pipes[i] <= pipes_a;
        queue_skip[i] <= skip_a;
        queue_readback_way[i] <= readback_way_a;
        queue_age[i] <= AGE_W'(i + 1);
        queue_blind[i] <= check_blind[0];
      end else if (write_b[i]) begin
        queue_kind[i] <= kind_b;
        queue_bank[i] <= check_bank[1];
        queue_row[i] <= check_row[1];
        queue_pipes[i] <= 2'b10;
        queue_skip[i] <= skip_b;
        queue_readback_way[i] <= readback_way_b;
        queue_age[i] <= AGE_W'(i + 1);
        queue_blind[i] <= check_blind[1];
      end
    end
  end

  // A held rebuilt row is clean when none of the words that its replay read
  // failed parity, so that every way of it can serve a blind lookup. The
  // flags of the replay's reads arrive at its check stage, and a later replay
  // replaces the row before that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_clean <= 1'b0;
    end else if (clearing || replay_now) begin
      held_clean <= 1'b0;
    end else if (record_held[CHECK] && !(|record_held[CHECK-1:0])) begin
      held_clean <= !(|flag_bank) && !(|flag_parity);
    end
  end

  // Held row. An update write leaves it in place, and only the ways it writes
  // can no longer be joined.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (clearing) begin
      held_valid <= 1'b0;
    end else if (replay_now) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (clearing) begin
      previous_valid <= 1'b0;
    end else if (replay_now) begin
      previous_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_now) begin
      previous_kind <= held_kind;
      previous_bank <= held_bank;
      previous_row <= held_row;
      previous_ways <= held_ways;
    end else if (write_issue && write_bank == previous_bank && write_row == previous_row) begin
      previous_ways <= previous_ways & ~write_ways;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_now) begin
      held_kind <= now_kind;
      held_bank <= now_bank;
      held_row <= now_row;
      held_ways <= '1;
    end else if (write_issue && write_bank == held_bank && write_row == held_row) begin
      held_ways <= held_ways & ~write_ways;
    end
  end

  // Repairs of replayed direct reads. An update write to the same bank, row and
  // way makes the rebuilt entry stale and cancels the repair. Writes to other
  // ways of the row leave it alone, because the repair writes only its own way.
  // A repair cancelled before its read-back waits stale for it, so that the
  // read-back cannot land in a newer repair of the same entry.
  logic repair_readback;

  assign repair_readback = tag_valid[TAG_STAGES-1] && !tag_update[TAG_STAGES-1];

  for (genvar i = 0; i < REPAIRS; i++) begin : g_repair
    logic               create_here;
    logic               readback_here;
    logic               cancel_here;
    logic               data_clk;
    logic [ENTRY_W-1:0] data;

    logic               create_stale;

    assign create_here = repair_create && repair_free_index == REPAIR_W'(i);
    assign create_stale = write_issue && write_bank == candidate_bank && write_row == candidate_row
                       && |(write_ways & way_mask(candidate_way));
    assign readback_here = repair_readback && tag_index[TAG_STAGES-1] == REPAIR_W'(i)
                        && (repair_state[i] == REPAIR_WAIT || repair_state[i] == REPAIR_STALE);
    assign cancel_here = repair_live[i] && write_issue && write_bank == repair_bank[i] && write_row == repair_row[i]
                      && |(write_ways & way_mask(repair_way[i]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        repair_state[i] <= REPAIR_IDLE;
      end else if (readback_here) begin
        if (repair_state[i] == REPAIR_WAIT && !cancel_here && readback_valid && !readback_flag) begin
          repair_state[i] <= REPAIR_READY;
        end else begin
          repair_state[i] <= REPAIR_IDLE;
        end
      end else if (cancel_here) begin
        repair_state[i] <= (repair_state[i] == REPAIR_WAIT) ? REPAIR_STALE : REPAIR_IDLE;
      end else if (repair_issue && ride_index == REPAIR_W'(i)) begin
        repair_state[i] <= REPAIR_IDLE;
      end else if (create_here) begin
        repair_state[i] <= create_stale ? REPAIR_STALE : REPAIR_WAIT;
      end
    end

    // Cycles spent ready, for the forced slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        repair_age[i] <= '0;
      end else if (repair_state[i] != REPAIR_READY) begin
        repair_age[i] <= '0;
      end else if (repair_age[i] != 5'(REPAIR_PATIENCE)) begin
        repair_age[i] <= repair_age[i] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (create_here) begin
        repair_bank[i] <= candidate_bank;
        repair_row[i] <= candidate_row;
        repair_way[i] <= candidate_way;
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (readback_here),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= readback_entry;
    end

    assign repair_data[i] = data;
  end

  // Read-back owners
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid[0] <= grant || replay_issue;
      tag_valid[1] <= tag_valid[0] || repair_create;
      for (int s = 2; s < TAG_STAGES; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_update[0] <= grant || replay_issue;
    tag_index[0] <= grant ? REPAIR_W'(free_index) : REPAIR_W'(replay_index);
    tag_update[1] <= tag_update[0];
    tag_index[1] <= repair_create ? repair_free_index : tag_index[0];
    for (int s = 2; s < TAG_STAGES; s++) begin
      tag_update[s] <= tag_update[s-1];
      tag_index[s] <= tag_index[s-1];
    end
  end

  assign readback_update_valid = tag_valid[TAG_STAGES-1] && tag_update[TAG_STAGES-1];
  assign readback_update_index = tag_index[TAG_STAGES-1][1:0];

  // Forced slot spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_forced <= '1;
    end else if (forced_issue) begin
      since_forced <= 3'd1;
    end else if (since_forced != '1) begin
      since_forced <= since_forced + 3'd1;
    end
  end

  // Fates, delayed to the normal result stage
  logic [FATE_STAGES-1:0][1:0] fate_waiting_line;
  logic [FATE_STAGES-1:0][1:0] fate_failed_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fate_waiting_line <= '0;
      fate_failed_line <= '0;
    end else begin
      fate_waiting_line[0] <= fate_waiting_now;
      fate_failed_line[0] <= fate_failed_now;
      for (int s = 1; s < FATE_STAGES; s++) begin
        fate_waiting_line[s] <= fate_waiting_line[s-1];
        fate_failed_line[s] <= fate_failed_line[s-1];
      end
    end
  end

  assign fate_waiting = fate_waiting_line[FATE_STAGES-1];
  assign fate_failed = fate_failed_line[FATE_STAGES-1];

endmodule
