module bank_pair
  import bank_group_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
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
endmodule
