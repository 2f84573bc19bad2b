// Test-mode reset bypass, built from fixed cells
module reset_bypass (
  input  logic test_mode,
  input  logic pin_rst_n,
  input  logic core_rst_n,
  output logic rst_n
);

  logic functional;

  // Synthesis folds a plain multiplexer into AND-OR terms that keep the pin
  // reset in the functional cone, so the mode select is fixed here as cells.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (pin_rst_n),
    .A2 (test_mode),
    .B1 (core_rst_n),
    .B2 (functional),
    .Y  (rst_n)
  );

endmodule
