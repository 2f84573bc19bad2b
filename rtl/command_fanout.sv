// Command registers, one copy for each partition, and the key and write-entry
// registers, one copy for each partition row (north pairs, south pairs, parity).
module command_fanout
  import bank_group_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Next command
  input  logic [BANKS-1:0][1:0]                next_bank_op,
  input  logic [BANKS-1:0][ROW_W-1:0]          next_bank_row,
  input  logic [BANKS-1:0]                     next_bus_enable,
  input  logic [BANKS-1:0][WAYS-1:0]           next_write_ways,
  input  logic [BANKS-1:0][WAYS-1:0]           next_zero_ways,
  input  logic [1:0]                           next_lookup_valid,
  input  logic [1:0][BANK_W-1:0]               next_lookup_bank,
  input  logic [1:0][WAYS-1:0]                 next_lookup_skip,
  input  logic [2:0]                           next_parity_op,
  input  logic [ROW_W-1:0]                     next_parity_row,
  input  logic                                 next_include_parity,
  input  logic                                 next_pipe,
  input  logic [WAYS-1:0]                      next_skip_ways,
  input  logic [1:0]                           next_replay_pipes,
  input  logic [1:0][AGE_W-1:0]                next_replay_age,
  input  logic [1:0]                           next_replay_previous,
  input  logic [1:0][WAYS-1:0]                 next_replay_skip_ways,
  input  logic [1:0]                           next_update_op,
  input  logic [WAY_W-1:0]                     next_update_way,
  input  logic [WAY_W-1:0]                     next_update_dest_way,
  input  logic [1:0]                           next_buffer_index,
  input  logic [WAY_W-1:0]                     next_readback_way,
  input  logic [1:0][KEY_W-1:0]                next_lookup_key,
  input  logic [ENTRY_W-1:0]                   next_write_entry,

  // Pair commands
  output logic [PAIRS-1:0][2*2-1:0]            pair_op,
  output logic [PAIRS-1:0][2*ROW_W-1:0]        pair_row,
  output logic [PAIRS-1:0][1:0]                pair_bus_enable,
  output logic [PAIRS-1:0][2*WAYS-1:0]         pair_write_ways,
  output logic [PAIRS-1:0][2*WAYS-1:0]         pair_zero_ways,
  output logic [PAIRS-1:0][1:0]                pair_lookup_valid,
  output logic [PAIRS-1:0][1:0]                pair_lookup_bank,
  output logic [PAIRS-1:0][2*WAYS-1:0]         pair_lookup_skip,

  // Parity command
  output logic [2:0]                           parity_op,
  output logic [ROW_W-1:0]                     parity_row,
  output logic                                 parity_include_parity,
  output logic                                 parity_pipe,
  output logic [WAYS-1:0]                      parity_skip_ways,
  output logic [1:0]                           parity_replay_pipes,
  output logic [2*AGE_W-1:0]                   parity_replay_age,
  output logic [1:0]                           parity_replay_previous,
  output logic [2*WAYS-1:0]                    parity_replay_skip_ways,
  output logic [1:0]                           parity_update_op,
  output logic [WAY_W-1:0]                     parity_update_way,
  output logic [WAY_W-1:0]                     parity_update_dest_way,
  output logic [1:0]                           parity_buffer_index,
  output logic [WAY_W-1:0]                     parity_readback_way,

  // Keys and write entry by partition row: north (u_pair0, u_pair1, u_parity), south
  output logic [1:0][2*KEY_W-1:0]              row_key,
  output logic [1:0][ENTRY_W-1:0]              row_entry
);

  // Pair copies
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_op[k] <= {BANK_IDLE, BANK_IDLE};
        pair_lookup_valid[k] <= '0;
      end else begin
        pair_op[k] <= {next_bank_op[2*k+1], next_bank_op[2*k]};
        for (int p = 0; p < 2; p++) begin
          pair_lookup_valid[k][p] <= next_lookup_valid[p] && next_lookup_bank[p][BANK_W-1:1] == 2'(k);
        end
      end
    end

    always_ff @(posedge clk) begin
      pair_row[k] <= {next_bank_row[2*k+1], next_bank_row[2*k]};
      pair_bus_enable[k] <= {next_bus_enable[2*k+1], next_bus_enable[2*k]};
      pair_write_ways[k] <= {next_write_ways[2*k+1], next_write_ways[2*k]};
      pair_zero_ways[k] <= {next_zero_ways[2*k+1], next_zero_ways[2*k]};
      pair_lookup_bank[k] <= {next_lookup_bank[1][0], next_lookup_bank[0][0]};
      pair_lookup_skip[k] <= next_lookup_skip;
    end
  end

  // Parity copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_op <= PARITY_IDLE;
    end else begin
      parity_op <= next_parity_op;
    end
  end

  always_ff @(posedge clk) begin
    parity_row <= next_parity_row;
    parity_include_parity <= next_include_parity;
    parity_pipe <= next_pipe;
    parity_skip_ways <= next_skip_ways;
    parity_replay_pipes <= next_replay_pipes;
    parity_replay_age <= next_replay_age;
    parity_replay_previous <= next_replay_previous;
    parity_replay_skip_ways <= next_replay_skip_ways;
    parity_update_op <= next_update_op;
    parity_update_way <= next_update_way;
    parity_update_dest_way <= next_update_dest_way;
    parity_buffer_index <= next_buffer_index;
    parity_readback_way <= next_readback_way;
  end

  // Keys and write entry, one copy per partition row
  // u_parity taps the north copy, because a copy of its own took 336 more wires
  // through the north channel, which has no tracks for them.
  for (genvar r = 0; r < 2; r++) begin : g_row
    always_ff @(posedge clk) begin
      row_key[r] <= next_lookup_key;
      row_entry[r] <= next_write_entry;
    end
  end

endmodule
