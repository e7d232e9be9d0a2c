// Bad case of the memory activity check: a memory clock gate left open in every cycle.
module ed_memory_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (1'b1),
    .SE   (1'b0),
    .CLK  (clk)
  );

endmodule
