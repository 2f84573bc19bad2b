// Pending-write buffer: one entry per update between its read grant and its
// data write, at the same index as the new parity in the parity partition.
// Each entry tracks its read (and the replay of a read whose old data or
// parity failed), forwards its new data to lookups of its bucket, and offers
// itself for the write once the data has been visible for five cycles.
// An entry becomes visible only after every entry allocated before it, so a
// move that waits for its source entry holds back the updates behind it.
module pending_buffer
  import bank_group_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Allocation at a read grant
  input  logic                      allocate,
  input  logic [BANK_W-1:0]         allocate_bank,
  input  logic [ROW_W-1:0]          allocate_row,
  input  logic [1:0]                allocate_op,
  input  logic [WAY_W-1:0]          allocate_way,
  input  logic [WAY_W-1:0]          allocate_dest_way,
  input  logic [ENTRY_W-1:0]        allocate_entry,
  output logic                      free_valid,
  output logic [1:0]                free_index,

  // Row interlock
  input  logic [ROW_W-1:0]          query_row,
  output logic                      row_busy,

  // Forwarding to both lookup pipes
  input  logic [1:0][BANK_W-1:0]    lookup_bank,
  input  logic [1:0][ROW_W-1:0]     lookup_row,
  input  logic [1:0][KEY_W-1:0]     lookup_key,
  output logic [1:0][WAYS-1:0]      forward_skip,
  output logic [1:0]                forward_hit,
  output logic [1:0][WAY_W-1:0]     forward_way,
  output logic [1:0][ACTION_W-1:0]  forward_action,

  // Read results
  input  logic                      check_valid,
  input  logic [1:0]                check_index,
  input  logic                      check_old_failed,
  input  logic                      readback_valid,
  input  logic [1:0]                readback_index,
  input  logic [ENTRY_W-1:0]        readback_entry,

  // Replay of a failed read
  output logic                      replay_valid,
  output logic                      replay_overdue,
  output logic [1:0]                replay_index,
  output logic [BANK_W-1:0]         replay_bank,
  output logic [ROW_W-1:0]          replay_row,
  output logic [1:0]                replay_op,
  output logic [WAY_W-1:0]          replay_way,
  output logic [WAY_W-1:0]          replay_dest_way,
  input  logic                      replay_issue,

  // Data write
  output logic                      write_valid,
  output logic                      write_overdue,
  output logic [1:0]                write_index,
  output logic [BANK_W-1:0]         write_bank,
  output logic [ROW_W-1:0]          write_row,
  output logic [WAYS-1:0]           write_ways,
  output logic [WAYS-1:0]           write_zero_ways,
  input  logic                      write_issue,

  // Data of the replay candidate, else of the write candidate
  output logic [ENTRY_W-1:0]        entry_data
);

  localparam int ENTRIES = 4;
  localparam int VISIBLE_WAIT = 5;
  localparam int FORCE_WAIT = 16;

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_READ = 3'd1;
  localparam logic [2:0] STATE_REPLAY_WAIT = 3'd2;
  localparam logic [2:0] STATE_REPLAY_READ = 3'd3;
  localparam logic [2:0] STATE_DONE = 3'd4;

  logic [2:0]          state [ENTRIES];
  logic [BANK_W-1:0]   bank [ENTRIES];
  logic [ROW_W-1:0]    row [ENTRIES];
  logic [1:0]          op [ENTRIES];
  logic [WAY_W-1:0]    way [ENTRIES];
  logic [WAY_W-1:0]    dest_way [ENTRIES];
  logic [ENTRY_W-1:0]  data [ENTRIES];
  logic                needs_replay [ENTRIES];
  logic                parity_only [ENTRIES];
  logic                own_data [ENTRIES];
  logic                data_ready [ENTRIES];
  logic [ENTRIES-1:0]  earlier [ENTRIES];
  logic [2:0]          age [ENTRIES];
  logic [4:0]          wait_count [ENTRIES];

  // Ways an entry changes, those of them cleared, and where its data goes
  logic [WAYS-1:0]     changed_ways [ENTRIES];
  logic [WAYS-1:0]     zero_ways [ENTRIES];
  logic [WAY_W-1:0]    data_way [ENTRIES];
  logic                has_data [ENTRIES];
  logic                writable [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      changed_ways[i] = '0;
      zero_ways[i] = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (way[i] == WAY_W'(w)) begin
          changed_ways[i][w] = 1'b1;
          zero_ways[i][w] = op[i] != UPDATE_INSERT;
        end
        if (op[i] == UPDATE_MOVE && dest_way[i] == WAY_W'(w)) begin
          changed_ways[i][w] = 1'b1;
        end
      end
      data_way[i] = op[i] == UPDATE_MOVE ? dest_way[i] : way[i];
      has_data[i] = op[i] != UPDATE_CLEAR;
      writable[i] = state[i] == STATE_DONE && data_ready[i] && age[i] == 3'(VISIBLE_WAIT);
    end
  end

  // Entries in use that are not visible yet
  logic [ENTRIES-1:0]  waiting;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      waiting[i] = state[i] != STATE_FREE && !data_ready[i];
    end
  end

  // Free entry, lowest first
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (state[i] == STATE_FREE) begin
        free_valid = 1'b1;
        free_index = 2'(i);
      end
    end
  end

  // One update per row at a time, whatever the bank
  always_comb begin
    row_busy = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (state[i] != STATE_FREE && row[i] == query_row) begin
        row_busy = 1'b1;
      end
    end
  end

  // Forwarding. The row interlock leaves at most one entry per bucket.
  for (genvar p = 0; p < 2; p++) begin : g_forward
    logic [ENTRIES-1:0] match;
    logic               data_match;
    logic [ENTRY_W-1:0] selected;

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        match[i] = state[i] != STATE_FREE && data_ready[i] && bank[i] == lookup_bank[p] && row[i] == lookup_row[p];
      end
    end

    always_comb begin
      forward_skip[p] = '0;
      forward_way[p] = '0;
      data_match = 1'b0;
      selected = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (match[i]) begin
          forward_skip[p] = forward_skip[p] | changed_ways[i];
          forward_way[p] = forward_way[p] | data_way[i];
          data_match = data_match || has_data[i];
          selected = selected | data[i];
        end
      end
    end

    assign forward_hit[p] = data_match && selected[ENTRY_VALID_BIT] && selected[KEY_W-1:0] == lookup_key[p];
    assign forward_action[p] = selected[ENTRY_ACTION_LSB +: ACTION_W];
  end

  // Replay candidate, lowest entry first. A move whose parity entry failed
  // gives the source entry, read from the bank, on the write bus.
  always_comb begin
    replay_valid = 1'b0;
    replay_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (state[i] == STATE_REPLAY_WAIT) begin
        replay_valid = 1'b1;
        replay_index = 2'(i);
      end
    end
  end

  assign replay_overdue = wait_count[replay_index] == 5'(FORCE_WAIT);
  assign replay_bank = bank[replay_index];
  assign replay_row = row[replay_index];
  assign replay_op = (op[replay_index] == UPDATE_MOVE && parity_only[replay_index]) ? UPDATE_MOVE_GIVEN : op[replay_index];
  assign replay_way = way[replay_index];
  assign replay_dest_way = dest_way[replay_index];

  // Write candidate: the lowest overdue entry, else the lowest ready one
  always_comb begin
    write_valid = 1'b0;
    write_overdue = 1'b0;
    write_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (writable[i]) begin
        write_valid = 1'b1;
        write_index = 2'(i);
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (writable[i] && wait_count[i] == 5'(FORCE_WAIT)) begin
        write_overdue = 1'b1;
        write_index = 2'(i);
      end
    end
  end

  assign write_bank = bank[write_index];
  assign write_row = row[write_index];
  assign write_ways = changed_ways[write_index];
  assign write_zero_ways = zero_ways[write_index];

  // One read port serves both: a slot never holds a replay and a write
  assign entry_data = data[replay_valid ? replay_index : write_index];

  // Entry state
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic allocate_here;
    logic check_here;
    logic readback_here;
    logic take_readback;
    logic becomes_visible;
    logic data_clk;
    logic [ENTRY_W-1:0] stored;

    assign allocate_here = allocate && free_index == 2'(i);
    assign check_here = check_valid && check_index == 2'(i) && state[i] == STATE_READ;
    assign readback_here = readback_valid && readback_index == 2'(i);

    // The first read's source entry is good unless the bank entry itself failed
    always_comb begin
      take_readback = 1'b0;
      if (readback_here && op[i] == UPDATE_MOVE) begin
        if (state[i] == STATE_READ) begin
          take_readback = !needs_replay[i] || parity_only[i];
        end else if (state[i] == STATE_REPLAY_READ) begin
          take_readback = !parity_only[i];
        end
      end
    end

    // Visible once its own data is in and every earlier entry is visible
    assign becomes_visible = waiting[i] && (own_data[i] || take_readback) && (earlier[i] & waiting) == '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= STATE_FREE;
        needs_replay[i] <= 1'b0;
        parity_only[i] <= 1'b0;
        own_data[i] <= 1'b0;
        data_ready[i] <= 1'b0;
        earlier[i] <= '0;
        age[i] <= '0;
        wait_count[i] <= '0;
      end else begin
        if (allocate_here) begin
          state[i] <= STATE_READ;
          needs_replay[i] <= 1'b0;
          parity_only[i] <= 1'b0;
          own_data[i] <= allocate_op != UPDATE_MOVE;
          data_ready[i] <= allocate_op != UPDATE_MOVE && waiting == '0;
          earlier[i] <= waiting;
          age[i] <= '0;
          wait_count[i] <= '0;
        end else begin
          if (check_here) begin
            needs_replay[i] <= 1'b1;
            parity_only[i] <= !check_old_failed;
          end
          if (readback_here && state[i] == STATE_READ) begin
            state[i] <= needs_replay[i] ? STATE_REPLAY_WAIT : STATE_DONE;
          end
          if (readback_here && state[i] == STATE_REPLAY_READ) begin
            state[i] <= STATE_DONE;
          end
          if (replay_issue && replay_index == 2'(i)) begin
            state[i] <= STATE_REPLAY_READ;
          end
          if (write_issue && write_index == 2'(i)) begin
            state[i] <= STATE_FREE;
            own_data[i] <= 1'b0;
            data_ready[i] <= 1'b0;
          end
          if (take_readback) begin
            own_data[i] <= 1'b1;
          end
          if (becomes_visible) begin
            data_ready[i] <= 1'b1;
          end
          earlier[i] <= earlier[i] & waiting;
          if (data_ready[i] && age[i] != 3'(VISIBLE_WAIT)) begin
            age[i] <= age[i] + 3'd1;
          end
          if (replay_issue && replay_index == 2'(i)) begin
            wait_count[i] <= '0;
          end else if ((writable[i] || state[i] == STATE_REPLAY_WAIT) && wait_count[i] != 5'(FORCE_WAIT)) begin
            wait_count[i] <= wait_count[i] + 5'd1;
          end
        end
      end
    end

    // A free entry follows the update head, so the grant needs no enable here
    always_ff @(posedge clk) begin
      if (state[i] == STATE_FREE) begin
        bank[i] <= allocate_bank;
        row[i] <= allocate_row;
        op[i] <= allocate_op;
        way[i] <= allocate_way;
        dest_way[i] <= allocate_dest_way;
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (state[i] == STATE_FREE || take_readback),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      stored <= state[i] == STATE_FREE ? allocate_entry : readback_entry;
    end

    assign data[i] = stored;
  end

endmodule
