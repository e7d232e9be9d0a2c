// Bad case of the memory activity check: a memory clock gate whose enable arrives one cycle late.
module ed_memory_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_late;
  logic gate_enable;

  always_ff @(posedge clk) begin
    enable_late <= enable;
  end

  assign gate_enable = enable_late && !scan_en;

  ICGx8DC_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

endmodule
