// the lane's FIFO side as designed against a copy with one mutant, on shared inputs
module fifo_miter (
  input logic fwd_clk,
  input logic fwd_rst_n,
  input logic core_clk,
  input logic core_rst_n,
  input logic scan_clk,
  input logic test_mode,
  input logic write_valid,
  input logic read_enable
);

  logic [4:0] design_out;
  logic [4:0] mutant_out;

  fifo_side u_design (
    .fwd_clk      (fwd_clk),
    .fwd_rst_n    (fwd_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .write_valid  (write_valid),
    .read_enable  (read_enable),
    .fwd_reset_n  (design_out[0]),
    .fifo_reset_n (design_out[1]),
    .read_valid   (design_out[2]),
    .flush        (design_out[3]),
    .overflow     (design_out[4])
  );

  fifo_side_mutant u_mutant (
    .fwd_clk      (fwd_clk),
    .fwd_rst_n    (fwd_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .write_valid  (write_valid),
    .read_enable  (read_enable),
    .fwd_reset_n  (mutant_out[0]),
    .fifo_reset_n (mutant_out[1]),
    .read_valid   (mutant_out[2]),
    .flush        (mutant_out[3]),
    .overflow     (mutant_out[4])
  );

  always @* assert (design_out == mutant_out);

`ifdef SPEC_RULES
  // Functional mode, and the rules of the interface specification's Resets section: both clocks run while the
  // lane's reset is asserted, for at least two edges each (20 ns is 16 forwarded cycles), and the forwarded
  // clock rises at most twice in one core cycle, which covers every period the testbench uses.
  logic       lane_rst_n;
  logic       fwd_clk_past = 1'b0;
  logic       core_clk_past = 1'b0;
  logic       lane_rst_n_past = 1'b0;
  logic [1:0] fwd_rises_in_reset = 2'd0;
  logic [1:0] core_rises_in_reset = 2'd0;
  logic [1:0] fwd_rises_in_cycle = 2'd0;
  logic       fwd_rise;
  logic       core_rise;

  assign lane_rst_n = fwd_rst_n & core_rst_n;
  assign fwd_rise = fwd_clk && !fwd_clk_past;
  assign core_rise = core_clk && !core_clk_past;

  always @($global_clock) begin
    fwd_clk_past <= fwd_clk;
    core_clk_past <= core_clk;
    lane_rst_n_past <= lane_rst_n;
    if (lane_rst_n) begin
      fwd_rises_in_reset <= 2'd0;
      core_rises_in_reset <= 2'd0;
    end else begin
      if (fwd_rise && fwd_rises_in_reset != 2'd2)
        fwd_rises_in_reset <= fwd_rises_in_reset + 2'd1;
      if (core_rise && core_rises_in_reset != 2'd2)
        core_rises_in_reset <= core_rises_in_reset + 2'd1;
    end
    if (core_rise)
      fwd_rises_in_cycle <= 2'd0;
    else if (fwd_rise)
      fwd_rises_in_cycle <= fwd_rises_in_cycle + 2'd1;
  end

  // the gearbox takes a word only when one is there
  always @* assume (!read_enable || design_out[2]);

  always @* begin
    assume (!test_mode);
    assume (!(lane_rst_n && !lane_rst_n_past) || (fwd_rises_in_reset == 2'd2 && core_rises_in_reset == 2'd2));
    assume (!(fwd_rise && !core_rise) || fwd_rises_in_cycle != 2'd2);
  end
`endif

endmodule
