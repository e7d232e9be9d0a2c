module xprop_clock_gate_monitor (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  bit reported;

  initial begin
    xprop_pkg::monitored_clock_gates++;
  end

  // The gate's latch starts unknown and clears once the enable is known while the clock is low. Every enable is known
  // once the resets have acted, so an unknown gated clock after that is a fault, not the model's pessimism.
  always @(GCLK, xprop_pkg::checking) begin
    if (xprop_pkg::checking && !reported && $isunknown(GCLK)) begin
      reported = 1'b1;
      xprop_pkg::unknown_clock_gates++;
      $display("XPROP UNKNOWN gated clock of %m = %b at %0.3f ns (CLK %b, ENA %b, SE %b)", GCLK, $realtime, CLK, ENA,
               SE);
    end
  end

endmodule
