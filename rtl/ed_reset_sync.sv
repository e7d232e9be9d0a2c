module ed_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;
  logic       test_mode_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // test mode bypass
  // The select is an instantiated and-or cell, as in ed_clock_mux, so that synthesis cannot fold the pin into the
  // registers' reset logic and test_mode at 0 cuts the raw pin off in every timing and crossing view.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .Y (test_mode_n),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .Y  (rst_out_n),
    .A1 (stages[1]),
    .A2 (test_mode_n),
    .B1 (rst_in_n),
    .B2 (test_mode)
  );

endmodule
