// Core and ring reset synchronizers with their test-mode bypass. The core reset
// passes one distribution register on its way to every partition and to the
// top's own logic, so all core flops see it on the same edge. The ring reset
// has no distribution stage, because a frame may start on the fourth ring edge
// after release.
module reset_control (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [4:0] partition_rst_n,
  output logic       ring_logic_rst_n
);

  logic       core_sync;
  logic       ring_sync;
  logic [5:0] core_distribution;

  // Synchronizers, no reset of their own
  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_sync)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ring_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_sync)
  );

  // One copy per partition and one for the top
  always_ff @(posedge clk) begin
    core_distribution <= {6{core_sync}};
  end

  // Scan capture takes the resets from the pins
  for (genvar i = 0; i < 5; i++) begin : g_partition_bypass
    reset_bypass u_bypass (
      .test_mode  (test_mode),
      .pin_rst_n  (rst_n),
      .core_rst_n (core_distribution[i]),
      .rst_n      (partition_rst_n[i])
    );
  end

  reset_bypass u_core_bypass (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_n),
    .core_rst_n (core_distribution[5]),
    .rst_n      (core_rst_n)
  );

  reset_bypass u_ring_bypass (
    .test_mode  (test_mode),
    .pin_rst_n  (ring_rst_n),
    .core_rst_n (ring_sync),
    .rst_n      (ring_logic_rst_n)
  );

endmodule
