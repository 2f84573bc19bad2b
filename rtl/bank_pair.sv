// Two data banks with the direct lookup compare for both pipes. We register the
// command at the pins, so the macros are accessed at c+2. At c+3 we register the
// parity flags, the pair bus and, for each pipe with a lookup here, the row of its
// bank. The key compare over the ways then gives the results at c+4.
module bank_pair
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

  // Command, sampled at edge c+1 (c = the top's command edge); bank 0 is the even bank
  input  logic [2*2-1:0]            cmd_op,
  input  logic [2*ROW_W-1:0]        cmd_row,
  input  logic [1:0]                cmd_bus_enable,
  input  logic [2*WAYS-1:0]         cmd_write_ways,
  input  logic [2*WAYS-1:0]         cmd_zero_ways,
  input  logic [1:0]                cmd_lookup_valid,
  input  logic [1:0]                cmd_lookup_bank,
  input  logic [2*WAYS-1:0]         cmd_lookup_skip_ways,
  input  logic [2*KEY_W-1:0]        lookup_key,
  input  logic [ENTRY_W-1:0]        write_entry,

  // Flags and pair bus, registered at edge c+3
  output logic [1:0]                direct_flag,
  output logic [2*WAYS-1:0]         bank_flags,
  output logic [ROW_DATA_W-1:0]     pair_bus,

  // Direct results, registered at edge c+4
  output logic [1:0]                result_valid,
  output logic [1:0]                result_hit,
  output logic [2*WAY_W-1:0]        result_way,
  output logic [2*ACTION_W-1:0]     result_action
);

  localparam int MATCH_W = KEY_W + ACTION_W;

  assign scan_out = '0;

  // Command registers at the pins
  logic [1:0][1:0]       op_c1;
  logic [1:0][ROW_W-1:0] row_c1;
  logic [1:0]            bus_enable_c1;
  logic [1:0][WAYS-1:0]  write_ways_c1;
  logic [1:0][WAYS-1:0]  zero_ways_c1;
  logic [1:0]            lookup_valid_c1;
  logic [1:0]            lookup_bank_c1;
  logic [1:0][WAYS-1:0]  skip_ways_c1;
  logic [1:0][KEY_W-1:0] key_c1;
  logic [ENTRY_W-1:0]    write_entry_c1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_c1 <= {BANK_IDLE, BANK_IDLE};
      lookup_valid_c1 <= '0;
    end else begin
      op_c1 <= cmd_op;
      lookup_valid_c1 <= cmd_lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_c1 <= cmd_row;
    bus_enable_c1 <= cmd_bus_enable;
    write_ways_c1 <= cmd_write_ways;
    zero_ways_c1 <= cmd_zero_ways;
    lookup_bank_c1 <= cmd_lookup_bank;
    skip_ways_c1 <= cmd_lookup_skip_ways;
    key_c1 <= lookup_key;
    write_entry_c1 <= write_entry;
  end

  // Access stage control
  logic [1:0]           read_c2;
  logic [1:0]           bus_select_c2;
  logic [1:0]           lookup_valid_c2;
  logic [1:0]           lookup_bank_c2;
  logic [1:0][WAYS-1:0] skip_ways_c2;
  logic [1:0]           lookup_valid_c3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_c2 <= '0;
      bus_select_c2 <= '0;
      lookup_valid_c2 <= '0;
      lookup_valid_c3 <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        read_c2[b] <= op_c1[b] == BANK_READ;
        bus_select_c2[b] <= bus_enable_c1[b] && op_c1[b] == BANK_READ;
      end
      lookup_valid_c2 <= lookup_valid_c1;
      lookup_valid_c3 <= lookup_valid_c2;
    end
  end

  always_ff @(posedge clk) begin
    lookup_bank_c2 <= lookup_bank_c1;
    skip_ways_c2 <= skip_ways_c1;
  end

  // Data banks
  logic [1:0][WAYS-1:0][ENTRY_W-1:0] read_row;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic               write;
      logic               access;
      logic [ENTRY_W-1:0] write_data;

      assign write = op_c1[b] == BANK_WRITE && write_ways_c1[b][w];
      assign access = op_c1[b] == BANK_READ || write;
      assign write_data = zero_ways_c1[b][w] ? '0 : write_entry_c1;

      sram_256x128 u_sram (
        .clk   (clk),
        .ce    (access),
        .we    (write),
        .addr  (row_c1[b]),
        .wdata (write_data),
        .rdata (read_row[b][w])
      );
    end
  end

  // Entry parity of the rows read
  logic [1:0][WAYS-1:0] way_bad;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        way_bad[b][w] = read_c2[b] && entry_parity_error(read_row[b][w]);
      end
    end
  end

  // Pair bus
  logic [ROW_DATA_W-1:0] bus_next;
  logic                  bus_dirty;
  logic                  bus_clk;

  always_comb begin
    bus_next = '0;
    for (int b = 0; b < 2; b++) begin
      if (bus_select_c2[b]) begin
        bus_next = bus_next ^ read_row[b];
      end
    end
  end

  // The bus register has no reset and only loads while a bank drives it and on
  // the edge after, which clears it. bus_dirty resets to one so that the bus is
  // also cleared during reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_dirty <= 1'b1;
    end else begin
      bus_dirty <= |bus_select_c2;
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_dirty || |bus_select_c2),
    .test_enable (test_mode),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    pair_bus <= bus_next;
  end

  // Per-pipe row select, direct compare and flag
  logic [1:0]               direct_flag_next;
  logic [1:0]               hit_next;
  logic [1:0][WAY_W-1:0]    way_next;
  logic [1:0][ACTION_W-1:0] action_next;

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    logic                         key_clk;
    logic                         row_clk;
    logic [KEY_W-1:0]             key_c2;
    logic [KEY_W-1:0]             key_c3;
    logic [WAYS-1:0]              bad;
    logic [WAYS-1:0]              candidate;
    logic [WAYS-1:0]              candidate_c3;
    logic [WAYS-1:0][MATCH_W-1:0] row_c3;
    logic [WAYS-1:0]              match;
    logic [WAYS-1:0]              first;

    // Key delay, loaded only for lookups of this pair
    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (lookup_valid_c1[p]),
      .test_enable (test_mode),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_c2 <= key_c1[p];
    end

    // Bank row of the pipe
    always_comb begin
      bad = way_bad[lookup_bank_c2[p]];
      for (int w = 0; w < WAYS; w++) begin
        candidate[w] = !skip_ways_c2[p][w] && !bad[w] && read_row[lookup_bank_c2[p]][w][ENTRY_VALID_BIT];
      end
    end

    assign direct_flag_next[p] = lookup_valid_c2[p] && |(bad & ~skip_ways_c2[p]);

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (lookup_valid_c2[p]),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      key_c3 <= key_c2;
      candidate_c3 <= candidate;
      for (int w = 0; w < WAYS; w++) begin
        row_c3[w] <= read_row[lookup_bank_c2[p]][w][MATCH_W-1:0];
      end
    end

    // Key compare and first hit
    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        match[w] = lookup_valid_c3[p] && candidate_c3[w] && row_c3[w][KEY_W-1:0] == key_c3;
      end
    end

    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        first[w] = match[w] && !seen;
        seen = seen || match[w];
      end
    end

    always_comb begin
      hit_next[p] = |match;
      way_next[p] = '0;
      action_next[p] = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (first[w]) begin
          way_next[p] = way_next[p] | WAY_W'(w);
          action_next[p] = action_next[p] | row_c3[w][ENTRY_ACTION_LSB +: ACTION_W];
        end
      end
    end
  end

  // Flag registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_flags <= '0;
      direct_flag <= '0;
    end else begin
      bank_flags <= way_bad;
      direct_flag <= direct_flag_next;
    end
  end

  // Result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_hit <= '0;
    end else begin
      result_valid <= lookup_valid_c3;
      result_hit <= hit_next;
    end
  end

  always_ff @(posedge clk) begin
    result_way <= way_next;
    result_action <= action_next;
  end

endmodule
