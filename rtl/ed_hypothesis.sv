module ed_hypothesis
  import ed_prbs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                pattern,
  input  logic [2:0]          choice,
  input  logic                decode_enable,
  input  logic                round_seed,
  input  logic                hold,
  input  logic                word_valid,
  input  logic [WordBits-1:0] word_levels,
  input  logic [1:0]          previous_level,
  input  logic                count_enable,
  input  logic                count_first,
  output logic                word_clean,
  output logic [WordBits-1:0] expected,
  output logic [1:0]          last_level,
  output logic [15:0]         window_errors
);

  localparam advance_t Seed13 = seed_advance(1'b0);
  localparam advance_t Seed31 = seed_advance(1'b1);
  localparam advance_t Word13 = word_advance(1'b0);
  localparam advance_t Word31 = word_advance(1'b1);
  localparam int Groups = 4;
  localparam int GroupBits = WordBits / Groups;

  logic                      decode_clock_enable;
  logic                      loop_clock_enable;
  logic                      decode_clk;
  logic                      loop_clk;
  logic                      count_clk;
  logic                      loaded;
  logic [WordBits-1:0]       decoded_next;
  logic [WordBits-1:0]       decoded;
  logic                      decoded_zero;
  logic                      seeding;
  logic [WordBits-1:0]       errors;
  logic                      reseed;
  logic [WordBits-1:0]       seed_next;
  logic [WordBits-1:0]       word_next;
  logic [Groups-1:0][4:0]    group_errors;
  logic                      zero_held;
  logic [6:0]                word_errors;
  logic [16:0]               window_sum;

  // saturated count of set bits, bit k-1 set for k or more, up to five
  function automatic logic [4:0] merge_tally(input logic [4:0] left, input logic [4:0] right);
    logic [4:0] tally;
    for (int k = 1; k <= 5; k++) begin
      tally[k-1] = left[k-1] | right[k-1];
      for (int i = 1; i < k; i++) begin
        tally[k-1] = tally[k-1] | (left[i-1] & right[k-i-1]);
      end
    end
    return tally;
  endfunction

  function automatic logic more_than_four(input logic [WordBits-1:0] bits);
    logic [WordBits-1:0][4:0] tallies;
    int width;
    for (int i = 0; i < WordBits; i++) begin
      tallies[i] = {4'b0000, bits[i]};
    end
    width = WordBits;
    while (width > 1) begin
      for (int i = 0; i < width / 2; i++) begin
        tallies[i] = merge_tally(tallies[2*i], tallies[2*i+1]);
      end
      if (width % 2 == 1) begin
        tallies[width/2] = tallies[width-1];
      end
      width = (width + 1) / 2;
    end
    return tallies[0][4];
  endfunction

  // clock gates

  assign decode_clock_enable = word_valid & decode_enable | !rst_n;
  assign loop_clock_enable = loaded & !hold | !rst_n;

  ed_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  ed_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  ed_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= word_valid & decode_enable;
    end
  end

  // decode

  assign decoded_next = decode_word(word_levels, previous_level, choice);

  // A reset loads a zero word, which reseeds the expected word to zero on the
  // next edge, so the loop register needs no reset gate of its own. The seed
  // word of a round and a zero word both reseed, flagged one cycle early.
  always_ff @(posedge decode_clk) begin
    if (!rst_n) begin
      decoded <= '0;
      decoded_zero <= 1'b1;
      seeding <= 1'b1;
    end else begin
      decoded <= decoded_next;
      decoded_zero <= decoded_next == '0;
      seeding <= round_seed || decoded_next == '0;
    end
  end

  // reseed loop

  assign errors = expected ^ decoded;
  assign reseed = more_than_four(errors) | seeding;
  assign seed_next = pattern ? advance(decoded, Seed31) : advance(decoded, Seed13);
  assign word_next = pattern ? advance(expected, Word31) : advance(expected, Word13);
  assign word_clean = errors == '0 && !decoded_zero;

  always_ff @(posedge loop_clk) begin
    expected <= reseed ? seed_next : word_next;
  end

  always_ff @(posedge loop_clk) begin
    for (int g = 0; g < Groups; g++) begin
      group_errors[g] <= 5'($countones(errors[g*GroupBits +: GroupBits]));
    end
    zero_held <= decoded_zero;
    last_level <= previous_level;
  end

  // window count

  always_comb begin
    word_errors = '0;
    for (int g = 0; g < Groups; g++) begin
      word_errors = word_errors + 7'(group_errors[g]);
    end
    if (zero_held) begin
      word_errors = 7'(WordBits);
    end
  end

  assign window_sum = {1'b0, window_errors} + 17'(word_errors);

  always_ff @(posedge count_clk) begin
    if (count_first) begin
      window_errors <= 16'(word_errors);
    end else if (window_sum[16]) begin
      window_errors <= 16'hFFFF;
    end else begin
      window_errors <= window_sum[15:0];
    end
  end

endmodule
