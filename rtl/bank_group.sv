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
endmodule
