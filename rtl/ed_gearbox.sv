module ed_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bubble,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_accept,
  output logic         word_valid,
  output logic [95:0]  word_levels
);

  // seven slots of 16 symbols, slot 0 the earliest, and fill counts slots
  logic [6:0][31:0] buffer;
  logic [6:0][31:0] kept;
  logic [6:0][31:0] placed;
  logic [6:0][31:0] buffer_next;
  logic [6:0]       take_slot;
  logic [2:0]       fill;
  logic [2:0]       remain;
  logic             emit;

  // room test after this cycle's output
  assign emit = fill >= 3'd3 && !bubble;
  assign remain = emit ? fill - 3'd3 : fill;
  assign in_accept = in_valid && remain <= 3'd3;

  // shift out the emitted word
  always_comb begin
    for (int s = 0; s < 7; s++) begin
      if (emit && s < 4) begin
        kept[s] = buffer[s + 3];
      end else begin
        kept[s] = buffer[s];
      end
    end
  end

  // append the new word behind the remaining slots
  assign placed = 224'(in_data) << {remain[1:0], 5'd0};

  always_comb begin
    for (int s = 0; s < 7; s++) begin
      take_slot[s] = in_accept && s >= int'(remain) && s < int'(remain) + 4;
      buffer_next[s] = take_slot[s] ? placed[s] : kept[s];
    end
  end

  always_ff @(posedge clk) begin
    buffer <= buffer_next;
    word_levels <= buffer[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      word_valid <= 1'b0;
    end else begin
      fill <= in_accept ? remain + 3'd4 : remain;
      word_valid <= emit;
    end
  end

endmodule
