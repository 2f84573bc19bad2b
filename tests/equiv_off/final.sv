// Final revision's side of the revision check with the scrubber off

// ENABLE node behind its own filter
module enable_node_off (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic [15:0] value,
  output logic        written
);

  logic [7:0] filtered_data;

  enable_node_filter u_filter (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_data  (in_data),
    .out_data (filtered_data)
  );

  ring_node #(
    .ADDRESS      (7'h01),
    .ADDRESS_MASK (7'h7F),
    .WRITABLE     (1'b1),
    .WIDTH        (16),
    .RESET_VALUE  (16'h0007),
    .WRITE_MASK   (16'hFF0F)
  ) u_enable (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (filtered_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .read_value ('0),
    .value      (value),
    .written    (written)
  );

endmodule

// Configuration ring, core side only, with the scrubber's counters free
module config_ring_enable_off (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        config_request,
  output logic [31:0] seed,
  output logic [2:0]  enable,
  output logic        config_update,
  input  logic [31:0] direct_errors,
  input  logic [31:0] rebuild_failures,
  input  logic [31:0] scrub_rows,
  input  logic [31:0] scrub_repairs,
  input  logic [31:0] scrub_syndromes,
  input  logic [26:0] scrub_status,
  output logic        scrub_enable,
  output logic [7:0]  scrub_gap
);

  logic [7:0] filtered_data;

  ring_enable_filter u_filter (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_data   (filtered_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  config_ring u_ring (
    .*,
    .ring_in_data   (filtered_data),
    .ring_out_valid (),
    .ring_out_data  (),
    .enable_update  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

// Configuration ring, every port, with the scrubber's counters at zero
module config_ring_off (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        config_request,
  output logic [31:0] seed,
  output logic [2:0]  enable,
  output logic        config_update,
  input  logic [31:0] direct_errors,
  input  logic [31:0] rebuild_failures,
  output logic        scrub_enable,
  output logic [7:0]  scrub_gap
);

  logic [7:0] filtered_data;

  ring_enable_filter u_filter (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_data   (filtered_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  config_ring u_ring (
    .*,
    .ring_in_data    (filtered_data),
    .enable_update   (),
    .scrub_rows      ('0),
    .scrub_repairs   ('0),
    .scrub_syndromes ('0),
    .scrub_status    ('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

// Scrubber with its enable held clear
module scrubber_off
  import bank_group_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [7:0]                    gap,
  input  logic                          enable_update,
  input  logic                          scrub_write_issue,
  input  logic [PAIRS-1:0][2*2-1:0]     pair_op,
  input  logic [PAIRS-1:0][2*ROW_W-1:0] pair_row,
  input  logic [PAIRS-1:0][1:0]         pair_bus_enable,
  input  logic [PAIRS-1:0][2*WAYS-1:0]  pair_write_ways,
  input  logic [2:0]                    parity_op,
  input  logic [ROW_W-1:0]              parity_row,
  input  logic                          parity_include_parity,
  input  logic                          readback_valid,
  input  logic [ENTRY_W-1:0]            readback_entry,
  input  logic                          readback_flag,
  output logic                          scrub_read,
  output logic                          scrub_write,
  output logic [31:0]                   rows,
  output logic [31:0]                   repairs,
  output logic [31:0]                   syndromes,
  output logic [26:0]                   status
);

  /* verilator lint_off PINCONNECTEMPTY */
  scrubber u_scrubber (
    .*,
    .enable      (1'b0),
    .scrub_banks (),
    .scrub_row   (),
    .scrub_way   (),
    .scrub_entry ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

// Scheduler with no scrub request, the request's data inputs left free
module scheduler_off
  import bank_group_pkg::*;
(
  `include "scheduler_ports.svh"
  ,
  input  logic [BANKS:0]     scrub_banks,
  input  logic [ROW_W-1:0]   scrub_row,
  input  logic [WAY_W-1:0]   scrub_way,
  input  logic [ENTRY_W-1:0] scrub_entry,
  output logic               scrub_write_issue
);

  scheduler u_scheduler (
    .*,
    .scrub_read  (1'b0),
    .scrub_write (1'b0)
  );

endmodule
