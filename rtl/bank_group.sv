// Bank group top level. The lookup front ends hash both keys, the scheduler
// turns them, the update queue and the replays into one command per slot for
// the four pairs and the parity partition, and the result merge returns each
// pipe's results in order at a fixed edge.
module bank_group
  import bank_group_pkg::*;
(
  // Clocks and resets
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  // Lookup pipe 0
  input  logic                      lookup0_valid,
  output logic                      lookup0_ready,
  input  logic [KEY_W-1:0]          lookup0_key,
  output logic                      lookup0_result_valid,
  output logic                      lookup0_result_hit,
  output logic [ACTION_W-1:0]       lookup0_result_action,
  output logic                      lookup0_result_error,

  // Lookup pipe 1
  input  logic                      lookup1_valid,
  output logic                      lookup1_ready,
  input  logic [KEY_W-1:0]          lookup1_key,
  output logic                      lookup1_result_valid,
  output logic                      lookup1_result_hit,
  output logic [ACTION_W-1:0]       lookup1_result_action,
  output logic                      lookup1_result_error,

  // Update port
  input  logic                      update_valid,
  output logic                      update_ready,
  input  logic [1:0]                update_op,
  input  logic [KEY_W-1:0]          update_key,
  input  logic [ACTION_W-1:0]       update_action,
  input  logic [WAY_W-1:0]          update_way,
  input  logic [WAY_W-1:0]          update_dest_way,

  // Configuration ring
  input  logic                      ring_in_valid,
  input  logic [7:0]                ring_in_data,
  output logic                      ring_out_valid,
  output logic [7:0]                ring_out_data,

  // Test
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);


  // The partition flags reach the command registers unregistered. Setting this
  // to 1 registers them first and moves every replay, and the output edge, one
  // cycle later, in case that path does not close.
  localparam int FLAG_STAGES = 0;

  // Resets
  logic       core_rst_n;
  logic [4:0] partition_rst_n;
  logic       ring_logic_rst_n;

  reset_control u_reset (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .partition_rst_n  (partition_rst_n),
    .ring_logic_rst_n (ring_logic_rst_n)
  );

  // Configuration ring and error counters
  logic [31:0] seed;
  logic [2:0]  enable;
  logic        config_update;
  logic        config_request;
  logic [1:0]  direct_error_events;
  logic [1:0]  rebuild_failure_events;
  logic [31:0] direct_errors;
  logic [31:0] rebuild_failures;

  config_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_logic_rst_n),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .config_request   (config_request),
    .seed             (seed),
    .enable           (enable),
    .config_update    (config_update),
    .direct_errors    (direct_errors),
    .rebuild_failures (rebuild_failures)
  );

  assign rebuild_failure_events = 2'(lookup1_result_valid && lookup1_result_error) + 2'(lookup0_result_valid && lookup0_result_error);

  error_counter u_direct_errors (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .events (direct_error_events),
    .count  (direct_errors)
  );

  error_counter u_rebuild_failures (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .events (rebuild_failure_events),
    .count  (rebuild_failures)
  );

  // Lookup front ends
  logic                   core_ready;
  logic [1:0]             issue;
  logic                   issue_rebuilt;
  logic [1:0]             slot_taken;
  logic [1:0]             bucket_valid;
  logic [1:0][KEY_W-1:0]  bucket_key;
  logic [1:0][BANK_W-1:0] bucket_bank;
  logic [1:0][ROW_W-1:0]  bucket_row;
  logic [1:0][2:0]        occupancy;
  logic [1:0]             budget_spent;
  logic [1:0][1:0]             skid_held;
  logic [1:0][1:0][BANK_W-1:0] skid_bank;
  logic [1:0][1:0][ROW_W-1:0]  skid_row;

  lookup_front u_front0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .enable       (enable[0]),
    .core_ready   (core_ready),
    .seed         (seed),
    .lookup_valid (lookup0_valid),
    .lookup_ready (lookup0_ready),
    .lookup_key   (lookup0_key),
    .issue        (issue[0]),
    .slot_taken   (slot_taken[0]),
    .bucket_valid (bucket_valid[0]),
    .bucket_key   (bucket_key[0]),
    .bucket_bank  (bucket_bank[0]),
    .bucket_row   (bucket_row[0]),
    .occupancy    (occupancy[0]),
    .skid_held    (skid_held[0]),
    .skid_bank    (skid_bank[0]),
    .skid_row     (skid_row[0]),
    .budget_spent (budget_spent[0])
  );

  lookup_front u_front1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .enable       (enable[1]),
    .core_ready   (core_ready),
    .seed         (seed),
    .lookup_valid (lookup1_valid),
    .lookup_ready (lookup1_ready),
    .lookup_key   (lookup1_key),
    .issue        (issue[1]),
    .slot_taken   (slot_taken[1]),
    .bucket_valid (bucket_valid[1]),
    .bucket_key   (bucket_key[1]),
    .bucket_bank  (bucket_bank[1]),
    .bucket_row   (bucket_row[1]),
    .occupancy    (occupancy[1]),
    .skid_held    (skid_held[1]),
    .skid_bank    (skid_bank[1]),
    .skid_row     (skid_row[1]),
    .budget_spent (budget_spent[1])
  );

  // Update engine
  logic                grant;
  logic                head_ready;
  logic                head_overdue;
  logic [BANK_W-1:0]   head_bank;
  logic [ROW_W-1:0]    head_row;
  logic [1:0]          head_op;
  logic [WAY_W-1:0]    head_way;
  logic [WAY_W-1:0]    head_dest_way;
  logic [ENTRY_W-1:0]  head_entry;

  update_engine u_update (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .enable           (enable[2]),
    .core_ready       (core_ready),
    .seed             (seed),
    .update_valid     (update_valid),
    .update_ready     (update_ready),
    .update_op        (update_op),
    .update_key       (update_key),
    .update_action    (update_action),
    .update_way       (update_way),
    .update_dest_way  (update_dest_way),
    .lookup_occupancy (occupancy),
    .lookup_issue     (issue),
    .grant            (grant),
    .head_ready       (head_ready),
    .head_overdue     (head_overdue),
    .head_bank        (head_bank),
    .head_row         (head_row),
    .head_op          (head_op),
    .head_way         (head_way),
    .head_dest_way    (head_dest_way),
    .head_entry       (head_entry)
  );

  // Pending-write buffer
  logic                      free_valid;
  logic [1:0]                free_index;
  logic                      row_busy;
  logic [1:0][WAYS-1:0]      forward_skip;
  logic [1:0]                forward_hit;
  logic [1:0][WAY_W-1:0]     forward_way;
  logic [1:0][ACTION_W-1:0]  forward_action;
  logic                      check_valid;
  logic [1:0]                check_index;
  logic                      check_old_failed;
  logic                      readback_update_valid;
  logic [1:0]                readback_update_index;
  logic                      replay_valid;
  logic                      replay_overdue;
  logic [1:0]                replay_index;
  logic [BANK_W-1:0]         replay_bank;
  logic [ROW_W-1:0]          replay_row;
  logic [1:0]                replay_op;
  logic [WAY_W-1:0]          replay_way;
  logic [WAY_W-1:0]          replay_dest_way;
  logic                      replay_issue;
  logic                      write_valid;
  logic                      write_overdue;
  logic [1:0]                write_index;
  logic [BANK_W-1:0]         write_bank;
  logic [ROW_W-1:0]          write_row;
  logic [WAYS-1:0]           write_ways;
  logic [WAYS-1:0]           write_zero_ways;
  logic                      write_issue;
  logic [ENTRY_W-1:0]        buffer_entry;

  // Parity partition outputs
  logic [WAYS-1:0]           parity_flags;
  logic                      rebuild_valid;
  logic                      rebuild_pipe;
  logic                      rebuild_hit;
  logic [WAY_W-1:0]          rebuild_way;
  logic [ACTION_W-1:0]       rebuild_action;
  logic                      rebuild_flag;
  logic [1:0]                parity_replay_valid;
  logic [1:0]                parity_replay_hit;
  logic [2*WAY_W-1:0]        parity_replay_way;
  logic [2*ACTION_W-1:0]     parity_replay_action;
  logic [1:0]                parity_replay_flag;
  logic                      readback_valid;
  logic [ENTRY_W-1:0]        readback_entry;
  logic                      readback_flag;

  pending_buffer u_pending (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .allocate          (grant),
    .allocate_bank     (head_bank),
    .allocate_row      (head_row),
    .allocate_op       (head_op),
    .allocate_way      (head_way),
    .allocate_dest_way (head_dest_way),
    .allocate_entry    (head_entry),
    .free_valid        (free_valid),
    .free_index        (free_index),
    .query_row         (head_row),
    .row_busy          (row_busy),
    .lookup_bank       (bucket_bank),
    .lookup_row        (bucket_row),
    .lookup_key        (bucket_key),
    .forward_skip      (forward_skip),
    .forward_hit       (forward_hit),
    .forward_way       (forward_way),
    .forward_action    (forward_action),
    .check_valid       (check_valid),
    .check_index       (check_index),
    .check_old_failed  (check_old_failed),
    .readback_valid    (readback_update_valid),
    .readback_index    (readback_update_index),
    .readback_entry    (readback_entry),
    .replay_valid      (replay_valid),
    .replay_overdue    (replay_overdue),
    .replay_index      (replay_index),
    .replay_bank       (replay_bank),
    .replay_row        (replay_row),
    .replay_op         (replay_op),
    .replay_way        (replay_way),
    .replay_dest_way   (replay_dest_way),
    .replay_issue      (replay_issue),
    .write_valid       (write_valid),
    .write_overdue     (write_overdue),
    .write_index       (write_index),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .write_ways        (write_ways),
    .write_zero_ways   (write_zero_ways),
    .write_issue       (write_issue),
    .entry_data        (buffer_entry)
  );

  // Scheduler
  logic [PAIRS-1:0][1:0]       pair_direct_flag;
  logic [PAIRS-1:0][2*WAYS-1:0] pair_bank_flags;
  logic [BANKS-1:0][1:0]       next_bank_op;
  logic [BANKS-1:0][ROW_W-1:0] next_bank_row;
  logic [BANKS-1:0]            next_bus_enable;
  logic [BANKS-1:0][WAYS-1:0]  next_write_ways;
  logic [BANKS-1:0][WAYS-1:0]  next_zero_ways;
  logic [1:0]                  next_lookup_valid;
  logic [1:0][BANK_W-1:0]      next_lookup_bank;
  logic [1:0][WAYS-1:0]        next_lookup_skip;
  logic [2:0]                  next_parity_op;
  logic [ROW_W-1:0]            next_parity_row;
  logic                        next_include_parity;
  logic                        next_pipe;
  logic [WAYS-1:0]             next_skip_ways;
  logic [1:0]                  next_replay_pipes;
  logic [1:0][AGE_W-1:0]       next_replay_age;
  logic [1:0]                  next_replay_previous;
  logic [1:0][WAYS-1:0]        next_replay_skip_ways;
  logic [1:0]                  next_update_op;
  logic [WAY_W-1:0]            next_update_way;
  logic [WAY_W-1:0]            next_update_dest_way;
  logic [1:0]                  next_buffer_index;
  logic [WAY_W-1:0]            next_readback_way;
  logic [ENTRY_W-1:0]          next_write_entry;
  logic [1:0]                  fate_waiting;
  logic [1:0]                  fate_failed;

  scheduler #(
    .FLAG_STAGES (FLAG_STAGES)
  ) u_scheduler (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .config_update         (config_update),
    .core_ready            (core_ready),
    .config_request        (config_request),
    .bucket_valid          (bucket_valid),
    .budget_spent          (budget_spent),
    .skid_held             (skid_held),
    .skid_bank             (skid_bank),
    .skid_row              (skid_row),
    .bucket_bank           (bucket_bank),
    .bucket_row            (bucket_row),
    .forward_skip          (forward_skip),
    .issue                 (issue),
    .issue_rebuilt         (issue_rebuilt),
    .slot_taken            (slot_taken),
    .head_ready            (head_ready),
    .head_overdue          (head_overdue),
    .head_bank             (head_bank),
    .head_row              (head_row),
    .head_op               (head_op),
    .head_way              (head_way),
    .head_dest_way         (head_dest_way),
    .head_entry            (head_entry),
    .grant                 (grant),
    .free_valid            (free_valid),
    .free_index            (free_index),
    .row_busy              (row_busy),
    .write_valid           (write_valid),
    .write_overdue         (write_overdue),
    .write_index           (write_index),
    .write_bank            (write_bank),
    .write_row             (write_row),
    .write_ways            (write_ways),
    .write_zero_ways       (write_zero_ways),
    .write_issue           (write_issue),
    .replay_valid          (replay_valid),
    .replay_overdue        (replay_overdue),
    .replay_index          (replay_index),
    .replay_bank           (replay_bank),
    .replay_row            (replay_row),
    .replay_op             (replay_op),
    .replay_way            (replay_way),
    .replay_dest_way       (replay_dest_way),
    .buffer_entry          (buffer_entry),
    .replay_issue          (replay_issue),
    .check_valid           (check_valid),
    .check_index           (check_index),
    .check_old_failed      (check_old_failed),
    .readback_update_valid (readback_update_valid),
    .readback_update_index (readback_update_index),
    .direct_flag           (pair_direct_flag),
    .bank_flags            (pair_bank_flags),
    .parity_flags          (parity_flags),
    .readback_valid        (readback_valid),
    .readback_entry        (readback_entry),
    .readback_flag         (readback_flag),
    .next_bank_op          (next_bank_op),
    .next_bank_row         (next_bank_row),
    .next_bus_enable       (next_bus_enable),
    .next_write_ways       (next_write_ways),
    .next_zero_ways        (next_zero_ways),
    .next_lookup_valid     (next_lookup_valid),
    .next_lookup_bank      (next_lookup_bank),
    .next_lookup_skip      (next_lookup_skip),
    .next_parity_op        (next_parity_op),
    .next_parity_row       (next_parity_row),
    .next_include_parity   (next_include_parity),
    .next_pipe             (next_pipe),
    .next_skip_ways        (next_skip_ways),
    .next_replay_pipes     (next_replay_pipes),
    .next_replay_age       (next_replay_age),
    .next_replay_previous  (next_replay_previous),
    .next_replay_skip_ways (next_replay_skip_ways),
    .next_update_op        (next_update_op),
    .next_update_way       (next_update_way),
    .next_update_dest_way  (next_update_dest_way),
    .next_buffer_index     (next_buffer_index),
    .next_readback_way     (next_readback_way),
    .next_write_entry      (next_write_entry),
    .fate_waiting          (fate_waiting),
    .fate_failed           (fate_failed),
    .direct_errors         (direct_error_events)
  );

  // Command registers
  logic [PAIRS-1:0][2*2-1:0]     pair_op;
  logic [PAIRS-1:0][2*ROW_W-1:0] pair_row;
  logic [PAIRS-1:0][1:0]         pair_bus_enable;
  logic [PAIRS-1:0][2*WAYS-1:0]  pair_write_ways;
  logic [PAIRS-1:0][2*WAYS-1:0]  pair_zero_ways;
  logic [PAIRS-1:0][1:0]         pair_lookup_valid;
  logic [PAIRS-1:0][1:0]         pair_lookup_bank;
  logic [PAIRS-1:0][2*WAYS-1:0]  pair_lookup_skip;
  logic [2:0]                    parity_op;
  logic [ROW_W-1:0]              parity_row;
  logic                          parity_include_parity;
  logic                          parity_pipe;
  logic [WAYS-1:0]               parity_skip_ways;
  logic [1:0]                    parity_replay_pipes;
  logic [2*AGE_W-1:0]            parity_replay_age;
  logic [1:0]                    parity_replay_previous;
  logic [2*WAYS-1:0]             parity_replay_skip_ways;
  logic [1:0]                    parity_update_op;
  logic [WAY_W-1:0]              parity_update_way;
  logic [WAY_W-1:0]              parity_update_dest_way;
  logic [1:0]                    parity_buffer_index;
  logic [WAY_W-1:0]              parity_readback_way;
  logic [1:0][2*KEY_W-1:0]       row_key;
  logic [1:0][ENTRY_W-1:0]       row_entry;

  command_fanout u_commands (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .next_bank_op            (next_bank_op),
    .next_bank_row           (next_bank_row),
    .next_bus_enable         (next_bus_enable),
    .next_write_ways         (next_write_ways),
    .next_zero_ways          (next_zero_ways),
    .next_lookup_valid       (next_lookup_valid),
    .next_lookup_bank        (next_lookup_bank),
    .next_lookup_skip        (next_lookup_skip),
    .next_parity_op          (next_parity_op),
    .next_parity_row         (next_parity_row),
    .next_include_parity     (next_include_parity),
    .next_pipe               (next_pipe),
    .next_skip_ways          (next_skip_ways),
    .next_replay_pipes       (next_replay_pipes),
    .next_replay_age         (next_replay_age),
    .next_replay_previous    (next_replay_previous),
    .next_replay_skip_ways   (next_replay_skip_ways),
    .next_update_op          (next_update_op),
    .next_update_way         (next_update_way),
    .next_update_dest_way    (next_update_dest_way),
    .next_buffer_index       (next_buffer_index),
    .next_readback_way       (next_readback_way),
    .next_lookup_key         (bucket_key),
    .next_write_entry        (next_write_entry),
    .pair_op                 (pair_op),
    .pair_row                (pair_row),
    .pair_bus_enable         (pair_bus_enable),
    .pair_write_ways         (pair_write_ways),
    .pair_zero_ways          (pair_zero_ways),
    .pair_lookup_valid       (pair_lookup_valid),
    .pair_lookup_bank        (pair_lookup_bank),
    .pair_lookup_skip        (pair_lookup_skip),
    .parity_op               (parity_op),
    .parity_row              (parity_row),
    .parity_include_parity   (parity_include_parity),
    .parity_pipe             (parity_pipe),
    .parity_skip_ways        (parity_skip_ways),
    .parity_replay_pipes     (parity_replay_pipes),
    .parity_replay_age       (parity_replay_age),
    .parity_replay_previous  (parity_replay_previous),
    .parity_replay_skip_ways (parity_replay_skip_ways),
    .parity_update_op        (parity_update_op),
    .parity_update_way       (parity_update_way),
    .parity_update_dest_way  (parity_update_dest_way),
    .parity_buffer_index     (parity_buffer_index),
    .parity_readback_way     (parity_readback_way),
    .row_key                 (row_key),
    .row_entry               (row_entry)
  );

  // Partitions: pairs 0 and 1 north, 2 and 3 south
  logic [PAIRS-1:0][ROW_DATA_W-1:0]    pair_bus;
  logic [PAIRS-1:0][1:0]               pair_result_valid;
  logic [PAIRS-1:0][1:0]               pair_result_hit;
  logic [PAIRS-1:0][2*WAY_W-1:0]       pair_result_way;
  logic [PAIRS-1:0][2*ACTION_W-1:0]    pair_result_action;

  bank_pair u_pair0 (
    .clk                  (clk),
    .rst_n                (partition_rst_n[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out             (scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .cmd_op               (pair_op[0]),
    .cmd_row              (pair_row[0]),
    .cmd_bus_enable       (pair_bus_enable[0]),
    .cmd_write_ways       (pair_write_ways[0]),
    .cmd_zero_ways        (pair_zero_ways[0]),
    .cmd_lookup_valid     (pair_lookup_valid[0]),
    .cmd_lookup_bank      (pair_lookup_bank[0]),
    .cmd_lookup_skip_ways (pair_lookup_skip[0]),
    .lookup_key           (row_key[0]),
    .write_entry          (row_entry[0]),
    .direct_flag          (pair_direct_flag[0]),
    .bank_flags           (pair_bank_flags[0]),
    .pair_bus             (pair_bus[0]),
    .result_valid         (pair_result_valid[0]),
    .result_hit           (pair_result_hit[0]),
    .result_way           (pair_result_way[0]),
    .result_action        (pair_result_action[0])
  );

  bank_pair u_pair1 (
    .clk                  (clk),
    .rst_n                (partition_rst_n[1]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out             (scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .cmd_op               (pair_op[1]),
    .cmd_row              (pair_row[1]),
    .cmd_bus_enable       (pair_bus_enable[1]),
    .cmd_write_ways       (pair_write_ways[1]),
    .cmd_zero_ways        (pair_zero_ways[1]),
    .cmd_lookup_valid     (pair_lookup_valid[1]),
    .cmd_lookup_bank      (pair_lookup_bank[1]),
    .cmd_lookup_skip_ways (pair_lookup_skip[1]),
    .lookup_key           (row_key[0]),
    .write_entry          (row_entry[0]),
    .direct_flag          (pair_direct_flag[1]),
    .bank_flags           (pair_bank_flags[1]),
    .pair_bus             (pair_bus[1]),
    .result_valid         (pair_result_valid[1]),
    .result_hit           (pair_result_hit[1]),
    .result_way           (pair_result_way[1]),
    .result_action        (pair_result_action[1])
  );

  bank_pair u_pair2 (
    .clk                  (clk),
    .rst_n                (partition_rst_n[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out             (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .cmd_op               (pair_op[2]),
    .cmd_row              (pair_row[2]),
    .cmd_bus_enable       (pair_bus_enable[2]),
    .cmd_write_ways       (pair_write_ways[2]),
    .cmd_zero_ways        (pair_zero_ways[2]),
    .cmd_lookup_valid     (pair_lookup_valid[2]),
    .cmd_lookup_bank      (pair_lookup_bank[2]),
    .cmd_lookup_skip_ways (pair_lookup_skip[2]),
    .lookup_key           (row_key[1]),
    .write_entry          (row_entry[1]),
    .direct_flag          (pair_direct_flag[2]),
    .bank_flags           (pair_bank_flags[2]),
    .pair_bus             (pair_bus[2]),
    .result_valid         (pair_result_valid[2]),
    .result_hit           (pair_result_hit[2]),
    .result_way           (pair_result_way[2]),
    .result_action        (pair_result_action[2])
  );

  bank_pair u_pair3 (
    .clk                  (clk),
    .rst_n                (partition_rst_n[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out             (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .cmd_op               (pair_op[3]),
    .cmd_row              (pair_row[3]),
    .cmd_bus_enable       (pair_bus_enable[3]),
    .cmd_write_ways       (pair_write_ways[3]),
    .cmd_zero_ways        (pair_zero_ways[3]),
    .cmd_lookup_valid     (pair_lookup_valid[3]),
    .cmd_lookup_bank      (pair_lookup_bank[3]),
    .cmd_lookup_skip_ways (pair_lookup_skip[3]),
    .lookup_key           (row_key[1]),
    .write_entry          (row_entry[1]),
    .direct_flag          (pair_direct_flag[3]),
    .bank_flags           (pair_bank_flags[3]),
    .pair_bus             (pair_bus[3]),
    .result_valid         (pair_result_valid[3]),
    .result_hit           (pair_result_hit[3]),
    .result_way           (pair_result_way[3]),
    .result_action        (pair_result_action[3])
  );

  parity_bank u_parity (
    .clk                  (clk),
    .rst_n                (partition_rst_n[4]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[4*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out             (scan_out[4*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .cmd_op               (parity_op),
    .cmd_row              (parity_row),
    .cmd_include_parity   (parity_include_parity),
    .cmd_pipe             (parity_pipe),
    .cmd_skip_ways        (parity_skip_ways),
    .cmd_replay_pipes     (parity_replay_pipes),
    .cmd_replay_age       (parity_replay_age),
    .cmd_replay_previous  (parity_replay_previous),
    .cmd_replay_skip_ways (parity_replay_skip_ways),
    .cmd_update_op        (parity_update_op),
    .cmd_update_way       (parity_update_way),
    .cmd_update_dest_way  (parity_update_dest_way),
    .cmd_buffer_index     (parity_buffer_index),
    .cmd_readback_way     (parity_readback_way),
    .lookup_key           (row_key[0]),
    .write_entry          (row_entry[0]),
    .pair_bus             (pair_bus),
    .parity_flags         (parity_flags),
    .rebuild_valid        (rebuild_valid),
    .rebuild_pipe         (rebuild_pipe),
    .rebuild_hit          (rebuild_hit),
    .rebuild_way          (rebuild_way),
    .rebuild_action       (rebuild_action),
    .rebuild_flag         (rebuild_flag),
    .replay_valid         (parity_replay_valid),
    .replay_hit           (parity_replay_hit),
    .replay_way           (parity_replay_way),
    .replay_action        (parity_replay_action),
    .replay_flag          (parity_replay_flag),
    .readback_valid       (readback_valid),
    .readback_entry       (readback_entry),
    .readback_flag        (readback_flag)
  );

  // The top's own chains are stitched by the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CORE_CHAINS+TOP_RING_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[SCAN_CHAINS-1:5*PART_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1:5*PART_SCAN_CHAINS] = '0;

  // Results
  logic [1:0][PAIRS-1:0]               merge_pair_valid;
  logic [1:0][PAIRS-1:0]               merge_pair_hit;
  logic [1:0][PAIRS-1:0][WAY_W-1:0]    merge_pair_way;
  logic [1:0][PAIRS-1:0][ACTION_W-1:0] merge_pair_action;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < PAIRS; k++) begin
        merge_pair_valid[p][k] = pair_result_valid[k][p];
        merge_pair_hit[p][k] = pair_result_hit[k][p];
        merge_pair_way[p][k] = pair_result_way[k][p*WAY_W +: WAY_W];
        merge_pair_action[p][k] = pair_result_action[k][p*ACTION_W +: ACTION_W];
      end
    end
  end

  result_merge #(
    .PIPE        (1'b0),
    .FLAG_STAGES (FLAG_STAGES)
  ) u_merge0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .issue          (issue[0]),
    .issue_rebuilt  (1'b0),
    .forward_hit    (forward_hit[0]),
    .forward_way    (forward_way[0]),
    .forward_action (forward_action[0]),
    .pair_valid     (merge_pair_valid[0]),
    .pair_hit       (merge_pair_hit[0]),
    .pair_way       (merge_pair_way[0]),
    .pair_action    (merge_pair_action[0]),
    .rebuild_valid  (rebuild_valid),
    .rebuild_pipe   (rebuild_pipe),
    .rebuild_hit    (rebuild_hit),
    .rebuild_way    (rebuild_way),
    .rebuild_action (rebuild_action),
    .rebuild_flag   (rebuild_flag),
    .fate_waiting   (fate_waiting[0]),
    .fate_failed    (fate_failed[0]),
    .replay_valid   (parity_replay_valid[0]),
    .replay_hit     (parity_replay_hit[0]),
    .replay_way     (parity_replay_way[0*WAY_W +: WAY_W]),
    .replay_action  (parity_replay_action[0*ACTION_W +: ACTION_W]),
    .replay_flag    (parity_replay_flag[0]),
    .result_valid   (lookup0_result_valid),
    .result_hit     (lookup0_result_hit),
    .result_action  (lookup0_result_action),
    .result_error   (lookup0_result_error)
  );

  result_merge #(
    .PIPE        (1'b1),
    .FLAG_STAGES (FLAG_STAGES)
  ) u_merge1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .issue          (issue[1]),
    .issue_rebuilt  (issue_rebuilt),
    .forward_hit    (forward_hit[1]),
    .forward_way    (forward_way[1]),
    .forward_action (forward_action[1]),
    .pair_valid     (merge_pair_valid[1]),
    .pair_hit       (merge_pair_hit[1]),
    .pair_way       (merge_pair_way[1]),
    .pair_action    (merge_pair_action[1]),
    .rebuild_valid  (rebuild_valid),
    .rebuild_pipe   (rebuild_pipe),
    .rebuild_hit    (rebuild_hit),
    .rebuild_way    (rebuild_way),
    .rebuild_action (rebuild_action),
    .rebuild_flag   (rebuild_flag),
    .fate_waiting   (fate_waiting[1]),
    .fate_failed    (fate_failed[1]),
    .replay_valid   (parity_replay_valid[1]),
    .replay_hit     (parity_replay_hit[1]),
    .replay_way     (parity_replay_way[1*WAY_W +: WAY_W]),
    .replay_action  (parity_replay_action[1*ACTION_W +: ACTION_W]),
    .replay_flag    (parity_replay_flag[1]),
    .result_valid   (lookup1_result_valid),
    .result_hit     (lookup1_result_hit),
    .result_action  (lookup1_result_action),
    .result_error   (lookup1_result_error)
  );

endmodule
