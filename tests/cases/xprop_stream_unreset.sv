module ed_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic [63:0] stream_data,
  output logic        stream_valid,
  input  logic        stream_ready
);

  logic        skid_valid;
  logic [63:0] skid_data;

  assign in_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (stream_ready || !stream_valid) begin
      skid_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  // fault: the valid flop has lost its reset, so it holds its unknown start while the sink is not ready
  always_ff @(posedge clk) begin
    if (stream_ready || !stream_valid) begin
      stream_valid <= skid_valid || in_valid;
      stream_data <= skid_valid ? skid_data : in_data;
    end
    if (in_valid && in_ready && stream_valid && !stream_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
