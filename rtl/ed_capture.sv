module ed_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  output logic [127:0] data,
  output logic         valid
);

  always_ff @(posedge clk) begin
    data <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= rx_valid;
    end
  end

endmodule
