// the write port of one histogram table, connected as in ed_bank: the memory's write enable and its write clock
// gate share write_event, a register on the core clock
module bank_side (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_request,
  output logic write_clk,
  output logic write_enable
);

  logic write_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_event <= 1'b0;
    end else begin
      write_event <= write_request;
    end
  end

  ed_memory_clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (write_event),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  assign write_enable = write_event;

endmodule
