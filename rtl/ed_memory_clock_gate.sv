// Clock gate in front of one memory clock pin. The memory takes an edge only in a cycle in which the signal that
// drives its enable pin is high. In scan shift the gate stays closed, since no scan flop sits behind it.
module ed_memory_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  assign gate_enable = enable && !scan_en;

  // the strong gate drives a 25 fF memory clock pin within the clock slew limit at the slow corner
  ICGx8DC_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

endmodule
