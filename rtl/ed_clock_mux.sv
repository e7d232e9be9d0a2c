module ed_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .Y (test_mode_n),
    .A (test_mode)
  );

  // and-or select, since the kit has no clock mux cell
  AO22x2_ASAP7_75t_R u_select (
    .Y  (clk_out),
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode)
  );

endmodule
