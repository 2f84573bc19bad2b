// Parity bank with the rebuild, replay and update-parity logic. The parity row
// is read at c+2 and XORed with the four pair buses into the rebuilt row at c+4,
// which feeds the rebuild and replay compares, the read-back port and the new
// parity of an update read. New parity waits in a four-entry pending buffer
// until a WRITE stores its changed ways into the macros.
module parity_bank
  import bank_group_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  // Command, sampled at edge c+1 (c = the top's command edge)
  input  logic [2:0]                cmd_op,
  input  logic [ROW_W-1:0]          cmd_row,
  input  logic                      cmd_include_parity,
  input  logic                      cmd_pipe,
  input  logic [WAYS-1:0]           cmd_skip_ways,
  input  logic [1:0]                cmd_replay_pipes,
  input  logic [2*AGE_W-1:0]        cmd_replay_age,
  input  logic [1:0]                cmd_replay_previous,
  input  logic [2*WAYS-1:0]         cmd_replay_skip_ways,
  input  logic [1:0]                cmd_update_op,
  input  logic [WAY_W-1:0]          cmd_update_way,
  input  logic [WAY_W-1:0]          cmd_update_dest_way,
  input  logic [1:0]                cmd_buffer_index,
  input  logic [WAY_W-1:0]          cmd_readback_way,
  input  logic [2*KEY_W-1:0]        lookup_key,
  input  logic [ENTRY_W-1:0]        write_entry,

  // Pair buses, registered in the pairs at edge c+3
  input  logic [PAIRS*ROW_DATA_W-1:0] pair_bus,

  // Parity row flags, registered at edge c+3
  output logic [WAYS-1:0]           parity_flags,

  // Rebuilt lookup result, registered at edge c+5
  output logic                      rebuild_valid,
  output logic                      rebuild_pipe,
  output logic                      rebuild_hit,
  output logic [WAY_W-1:0]          rebuild_way,
  output logic [ACTION_W-1:0]       rebuild_action,
  output logic                      rebuild_flag,

  // Replay and join results for both pipes of the served slot, registered at edge c+5
  output logic [1:0]                replay_valid,
  output logic [1:0]                replay_hit,
  output logic [2*WAY_W-1:0]        replay_way,
  output logic [2*ACTION_W-1:0]     replay_action,
  output logic [1:0]                replay_flag,

  // Read-back of one entry of the rebuilt row, registered at edge c+5
  output logic                      readback_valid,
  output logic [ENTRY_W-1:0]        readback_entry,
  output logic                      readback_flag
);

  localparam int BUFFER_ENTRIES = 4;

  // The compare keys are taken from the key line at edge c+4. It then holds this
  // command's own keys two stages back and those of the served slot, sampled
  // four or more slots earlier, six stages back and more.
  localparam int REBUILD_TAP = 2;
  localparam int REPLAY_TAP = 6;
  localparam int KEY_DEPTH = REPLAY_TAP + REPLAY_AGES;

  typedef struct packed {
    logic                 pipe;
    logic [WAYS-1:0]      skip_ways;
    logic [1:0]           replay_pipes;
    logic [1:0]           replay_previous;
    logic [1:0][WAYS-1:0] replay_skip_ways;
    logic [1:0]           update_op;
    logic [WAY_W-1:0]     update_way;
    logic [WAY_W-1:0]     update_dest_way;
    logic [1:0]           buffer_index;
    logic [WAY_W-1:0]     readback_way;
  } command_t;

  function automatic logic reads_row(input logic [2:0] op);
    return op inside {PARITY_LOOKUP_REBUILD, PARITY_REPLAY, PARITY_UPDATE_READ, PARITY_SCRUB_READ};
  endfunction

  assign scan_out = '0;

  // Command registers at the pins
  logic [2:0]            op_c1;
  logic [ROW_W-1:0]      row_c1;
  logic                  include_c1;
  logic [1:0][AGE_W-1:0] replay_age_c1;
  command_t              command_c1;
  logic [ENTRY_W-1:0]    write_entry_c1;
  logic [1:0][KEY_W-1:0] key_line [KEY_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_c1 <= PARITY_IDLE;
    end else begin
      op_c1 <= cmd_op;
    end
  end

  always_ff @(posedge clk) begin
    row_c1 <= cmd_row;
    include_c1 <= cmd_include_parity;
    replay_age_c1 <= cmd_replay_age;
    command_c1.pipe <= cmd_pipe;
    command_c1.skip_ways <= cmd_skip_ways;
    command_c1.replay_pipes <= cmd_replay_pipes;
    command_c1.replay_previous <= cmd_replay_previous;
    command_c1.replay_skip_ways <= cmd_replay_skip_ways;
    command_c1.update_op <= cmd_update_op;
    command_c1.update_way <= cmd_update_way;
    command_c1.update_dest_way <= cmd_update_dest_way;
    command_c1.buffer_index <= cmd_buffer_index;
    command_c1.readback_way <= cmd_readback_way;
    write_entry_c1 <= write_entry;
  end

  // Key line, shifted every cycle
  always_ff @(posedge clk) begin
    key_line[0] <= lookup_key;
    for (int i = 1; i < KEY_DEPTH; i++) begin
      key_line[i] <= key_line[i-1];
    end
  end

  // Command pipeline
  logic       parity_read_c1;
  logic       parity_read_c2;
  logic [2:0] op_c2;
  logic [2:0] op_c3;
  logic [2:0] op_c4;
  logic       include_c2;
  logic       include_c3;
  logic [1:0][AGE_W-1:0] replay_age_c2;
  logic [1:0][AGE_W-1:0] replay_age_c3;
  command_t   command_c2;
  command_t   command_c3;
  command_t   command_c4;

  assign parity_read_c1 = (reads_row(op_c1) && include_c1) || op_c1 == PARITY_UPDATE_READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_read_c2 <= 1'b0;
      op_c2 <= PARITY_IDLE;
      op_c3 <= PARITY_IDLE;
      op_c4 <= PARITY_IDLE;
    end else begin
      parity_read_c2 <= parity_read_c1;
      op_c2 <= op_c1;
      op_c3 <= op_c2;
      op_c4 <= op_c3;
    end
  end

  always_ff @(posedge clk) begin
    include_c2 <= include_c1;
    include_c3 <= include_c2;
    replay_age_c2 <= replay_age_c1;
    replay_age_c3 <= replay_age_c2;
    command_c2 <= command_c1;
    command_c3 <= command_c2;
    command_c4 <= command_c3;
  end

  // Pending parity buffer
  logic [WAYS-1:0][ENTRY_W-1:0]        buffer_parity [BUFFER_ENTRIES];
  logic [BUFFER_ENTRIES-1:0][WAYS-1:0] buffer_mask;

  // Parity macros
  logic [WAYS-1:0][ENTRY_W-1:0] read_row;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic               write;
    logic               access;
    logic [ENTRY_W-1:0] write_data;

    assign write = op_c1 == PARITY_CLEAR || (op_c1 == PARITY_WRITE && buffer_mask[command_c1.buffer_index][w]);
    assign access = parity_read_c1 || write;
    assign write_data = op_c1 == PARITY_CLEAR ? '0 : buffer_parity[command_c1.buffer_index][w];

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (access),
      .we    (write),
      .addr  (row_c1),
      .wdata (write_data),
      .rdata (read_row[w])
    );
  end

  // Parity row and flags
  logic                         parity_row_clk;
  logic [WAYS-1:0][ENTRY_W-1:0] parity_row;

  clock_gate u_parity_row_gate (
    .clk         (clk),
    .enable      (parity_read_c2),
    .test_enable (test_mode),
    .gated_clk   (parity_row_clk)
  );

  always_ff @(posedge parity_row_clk) begin
    parity_row <= read_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_flags <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        parity_flags[w] <= parity_read_c2 && entry_parity_error(read_row[w]);
      end
    end
  end

  // Update entry delay
  logic               entry_c2_clk;
  logic               entry_c3_clk;
  logic [ENTRY_W-1:0] write_entry_c2;
  logic [ENTRY_W-1:0] write_entry_c3;

  clock_gate u_entry_c2_gate (
    .clk         (clk),
    .enable      (op_c1 == PARITY_UPDATE_READ),
    .test_enable (test_mode),
    .gated_clk   (entry_c2_clk)
  );

  clock_gate u_entry_c3_gate (
    .clk         (clk),
    .enable      (op_c2 == PARITY_UPDATE_READ),
    .test_enable (test_mode),
    .gated_clk   (entry_c3_clk)
  );

  always_ff @(posedge entry_c2_clk) begin
    write_entry_c2 <= write_entry_c1;
  end

  always_ff @(posedge entry_c3_clk) begin
    write_entry_c3 <= write_entry_c2;
  end

  // Rebuilt row and update base
  // The base row holds the old parity XOR the old entry of every way, plus the
  // new entry where it comes from write_entry. A moved entry of the rebuilt row
  // is added at c+5. When the parity row is included, the rebuilt row already
  // contains the old parity, so the base takes the buses alone.
  logic [WAYS-1:0][ENTRY_W-1:0] bus_xor;
  logic [WAYS-1:0][ENTRY_W-1:0] rebuilt_next;
  logic [WAYS-1:0][ENTRY_W-1:0] base_next;
  logic [WAYS-1:0]              takes_entry;

  always_comb begin
    bus_xor = '0;
    for (int k = 0; k < PAIRS; k++) begin
      bus_xor = bus_xor ^ pair_bus[k*ROW_DATA_W +: ROW_DATA_W];
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      takes_entry[w] = (command_c3.update_op == UPDATE_INSERT && command_c3.update_way == WAY_W'(w))
                    || (command_c3.update_op == UPDATE_MOVE_GIVEN && command_c3.update_dest_way == WAY_W'(w));
      rebuilt_next[w] = include_c3 ? bus_xor[w] ^ parity_row[w] : bus_xor[w];
      base_next[w] = include_c3 ? bus_xor[w] : bus_xor[w] ^ parity_row[w];
      if (takes_entry[w]) begin
        base_next[w] = base_next[w] ^ write_entry_c3;
      end
    end
  end

  logic                         rebuilt_clk;
  logic                         held_clk;
  logic                         base_clk;
  logic [WAYS-1:0][ENTRY_W-1:0] rebuilt;
  logic [WAYS-1:0][ENTRY_W-1:0] held_row;
  logic [WAYS-1:0][ENTRY_W-1:0] previous_row;
  logic [WAYS-1:0][ENTRY_W-1:0] base;

  clock_gate u_rebuilt_gate (
    .clk         (clk),
    .enable      (reads_row(op_c3)),
    .test_enable (test_mode),
    .gated_clk   (rebuilt_clk)
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (op_c3 == PARITY_REPLAY),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (op_c3 == PARITY_UPDATE_READ),
    .test_enable (test_mode),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge rebuilt_clk) begin
    rebuilt <= rebuilt_next;
  end

  // A replay loads the held row with the same data as the rebuilt row, so its
  // own compare and every later join read the held row. The row it replaces
  // stays one more replay as the previous row, for a lookup that joins it in
  // the same slot.
  always_ff @(posedge held_clk) begin
    held_row <= rebuilt_next;
    previous_row <= held_row;
  end

  always_ff @(posedge base_clk) begin
    base <= base_next;
  end

  // Compare keys
  logic                  compare_key_clk;
  logic [KEY_W-1:0]      rebuild_key;
  logic [1:0][KEY_W-1:0] served_key;

  clock_gate u_compare_key_gate (
    .clk         (clk),
    .enable      (op_c3 inside {PARITY_LOOKUP_REBUILD, PARITY_REPLAY, PARITY_JOIN}),
    .test_enable (test_mode),
    .gated_clk   (compare_key_clk)
  );

  always_ff @(posedge compare_key_clk) begin
    rebuild_key <= key_line[REBUILD_TAP][command_c3.pipe];
    for (int p = 0; p < 2; p++) begin
      served_key[p] <= key_line[REPLAY_TAP + int'(replay_age_c3[p])][p];
    end
  end

  // Entry parity of the rebuilt row
  logic [WAYS-1:0] rebuilt_bad;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      rebuilt_bad[w] = entry_parity_error(rebuilt[w]);
    end
  end

  // Lookup rebuild compare
  logic                rebuild_active;
  logic                rebuild_hit_next;
  logic [WAY_W-1:0]    rebuild_way_next;
  logic [ACTION_W-1:0] rebuild_action_next;
  logic                rebuild_flag_next;

  assign rebuild_active = op_c4 == PARITY_LOOKUP_REBUILD;

  parity_match u_rebuild_match (
    .active    (rebuild_active),
    .key       (rebuild_key),
    .row       (rebuilt),
    .bad       (rebuilt_bad),
    .skip_ways (command_c4.skip_ways),
    .hit       (rebuild_hit_next),
    .way       (rebuild_way_next),
    .action    (rebuild_action_next),
    .flag      (rebuild_flag_next)
  );

  // Replay and join compares
  logic [1:0]               replay_active;
  logic [1:0]               replay_hit_next;
  logic [1:0][WAY_W-1:0]    replay_way_next;
  logic [1:0][ACTION_W-1:0] replay_action_next;
  logic [1:0]               replay_flag_next;

  for (genvar p = 0; p < 2; p++) begin : g_replay
    logic [WAYS-1:0][ENTRY_W-1:0] row;
    logic [WAYS-1:0]              bad;

    assign replay_active[p] = (op_c4 == PARITY_REPLAY || op_c4 == PARITY_JOIN) && command_c4.replay_pipes[p];
    assign row = command_c4.replay_previous[p] ? previous_row : held_row;

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        bad[w] = entry_parity_error(row[w]);
      end
    end

    parity_match u_replay_match (
      .active    (replay_active[p]),
      .key       (served_key[p]),
      .row       (row),
      .bad       (bad),
      .skip_ways (command_c4.replay_skip_ways[p]),
      .hit       (replay_hit_next[p]),
      .way       (replay_way_next[p]),
      .action    (replay_action_next[p]),
      .flag      (replay_flag_next[p])
    );
  end

  // Read-back select
  logic               readback_active;
  logic [ENTRY_W-1:0] readback_next;
  logic               readback_bad;

  logic [WAYS-1:0][ENTRY_W-1:0] readback_row;

  // A join has no rebuilt row of its own, so it reads back the held row that
  // it compares. The scheduler repairs the joined word from it.
  assign readback_active = op_c4 inside {PARITY_REPLAY, PARITY_JOIN, PARITY_UPDATE_READ};
  assign readback_row = (op_c4 == PARITY_JOIN) ? held_row : rebuilt;

  always_comb begin
    readback_next = '0;
    readback_bad = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (command_c4.readback_way == WAY_W'(w)) begin
        readback_next = readback_row[w];
        readback_bad = entry_parity_error(readback_row[w]);
      end
    end
  end

  // New parity of an update read
  logic                         store;
  logic                         moves_rebuilt;
  logic [ENTRY_W-1:0]           source_entry;
  logic [WAYS-1:0]              changed_ways;
  logic [WAYS-1:0][ENTRY_W-1:0] new_parity;

  assign store = op_c4 == PARITY_UPDATE_READ;
  assign moves_rebuilt = command_c4.update_op == UPDATE_MOVE;

  always_comb begin
    source_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (command_c4.update_way == WAY_W'(w)) begin
        source_entry = rebuilt[w];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      changed_ways[w] = command_c4.update_way == WAY_W'(w)
                     || (command_c4.update_op inside {UPDATE_MOVE, UPDATE_MOVE_GIVEN} && command_c4.update_dest_way == WAY_W'(w));
      new_parity[w] = base[w];
      if (moves_rebuilt && command_c4.update_dest_way == WAY_W'(w)) begin
        new_parity[w] = base[w] ^ source_entry;
      end
    end
  end

  // Pending buffer store
  for (genvar i = 0; i < BUFFER_ENTRIES; i++) begin : g_buffer
    logic                         buffer_clk;
    logic [WAYS-1:0][ENTRY_W-1:0] entry_parity;

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (store && command_c4.buffer_index == 2'(i)),
      .test_enable (test_mode),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      entry_parity <= new_parity;
    end

    assign buffer_parity[i] = entry_parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_mask <= '0;
    end else if (store) begin
      buffer_mask[command_c4.buffer_index] <= changed_ways;
    end
  end

  // Result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuild_valid <= 1'b0;
      rebuild_hit <= 1'b0;
      rebuild_flag <= 1'b0;
      replay_valid <= '0;
      replay_hit <= '0;
      replay_flag <= '0;
      readback_valid <= 1'b0;
      readback_flag <= 1'b0;
    end else begin
      rebuild_valid <= rebuild_active;
      rebuild_hit <= rebuild_hit_next;
      rebuild_flag <= rebuild_flag_next;
      replay_valid <= replay_active;
      replay_hit <= replay_hit_next;
      replay_flag <= replay_flag_next;
      readback_valid <= readback_active;
      readback_flag <= readback_active && readback_bad;
    end
  end

  always_ff @(posedge clk) begin
    rebuild_pipe <= command_c4.pipe;
    rebuild_way <= rebuild_way_next;
    rebuild_action <= rebuild_action_next;
    replay_way <= replay_way_next;
    replay_action <= replay_action_next;
  end

  logic readback_clk;

  clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_active),
    .test_enable (test_mode),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_entry <= readback_next;
  end

endmodule
