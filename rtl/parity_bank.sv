module parity_bank
  import bank_group_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  // Command, sampled at edge c+1 (c = the top's command edge)
  input  logic [2:0]                cmd_op,
  input  logic [ROW_W-1:0]          cmd_row,
  input  logic                      cmd_include_parity,
  input  logic                      cmd_pipe,
  input  logic [WAYS-1:0]           cmd_skip_ways,
  input  logic [1:0]                cmd_replay_pipes,
  input  logic                      cmd_replay_age,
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
endmodule
