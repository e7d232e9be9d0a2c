// one table's write port as designed against a copy with one mutant, on shared inputs
module bank_miter (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic write_request
);

  logic design_clk;
  logic design_enable;
  logic mutant_clk;
  logic mutant_enable;

  bank_side u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_request (write_request),
    .write_clk     (design_clk),
    .write_enable  (design_enable)
  );

  bank_side_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_request (write_request),
    .write_clk     (mutant_clk),
    .write_enable  (mutant_enable)
  );

  // The memory model writes on a rising write clock with its write enable high, and on nothing else. Address and
  // data come from registers that both copies share, so equal writes keep equal contents. Like any register, the
  // memory takes its enable as it stood in the step before the edge.
  logic design_clk_past = 1'b0;
  logic mutant_clk_past = 1'b0;
  logic design_enable_past = 1'b0;
  logic mutant_enable_past = 1'b0;
  logic design_write;
  logic mutant_write;

  always @($global_clock) begin
    design_clk_past <= design_clk;
    mutant_clk_past <= mutant_clk;
    design_enable_past <= design_enable;
    mutant_enable_past <= mutant_enable;
  end

  assign design_write = design_clk && !design_clk_past && design_enable_past;
  assign mutant_write = mutant_clk && !mutant_clk_past && mutant_enable_past;

  always @* begin
    assume (!scan_en);
    assert (design_write == mutant_write);
  end

endmodule
