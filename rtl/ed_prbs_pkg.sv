package ed_prbs_pkg;

  localparam int WordBits = 96;
  localparam int WordSymbols = 48;
  localparam int PowerCount = 2 * WordBits;

  typedef logic [WordBits-1:0][WordBits-1:0] advance_t;
  typedef logic [PowerCount-1:0][30:0] power_table_t;

  // pattern registers

  function automatic int register_length(input logic pattern);
    return pattern ? 31 : 13;
  endfunction

  function automatic logic [30:0] register_mask(input logic pattern);
    return pattern ? 31'h7FFF_FFFF : 31'h0000_1FFF;
  endfunction

  // Reciprocal polynomials less their leading term: x^3 + 1 for PRBS31 and
  // x^12 + x^11 + x + 1 for PRBS13. Reducing modulo these steps the pattern
  // forward; the usual notation would step it backwards.
  function automatic logic [30:0] reduction(input logic pattern);
    return pattern ? 31'h0000_0009 : 31'h0000_1803;
  endfunction

  // shift and reduce

  function automatic logic [30:0] times_x(input logic [30:0] residue, input logic pattern);
    logic carry;
    logic [30:0] product;
    carry = residue[register_length(pattern) - 1];
    product = (residue << 1) & register_mask(pattern);
    if (carry) begin
      product = product ^ reduction(pattern);
    end
    return product;
  endfunction

  // x^e modulo the reciprocal polynomial for e up to two words
  function automatic power_table_t powers(input logic pattern);
    power_table_t table_of_powers;
    table_of_powers[0] = 31'd1;
    for (int e = 1; e < PowerCount; e++) begin
      table_of_powers[e] = times_x(table_of_powers[e-1], pattern);
    end
    return table_of_powers;
  endfunction

  // Advance of any word from its last 13 or 31 bits: row k holds x^(length + k),
  // the bit k + 1 places after the word.
  function automatic advance_t seed_advance(input logic pattern);
    power_table_t table_of_powers;
    advance_t matrix;
    int length;
    table_of_powers = powers(pattern);
    length = register_length(pattern);
    for (int k = 0; k < WordBits; k++) begin
      matrix[k] = '0;
      for (int i = 0; i < length; i++) begin
        matrix[k][WordBits - length + i] = table_of_powers[length + k][i];
      end
    end
    return matrix;
  endfunction

  // Advance of a word that is a stretch of the pattern. Every window of the
  // word predicts the next word, so each row takes the window whose power
  // x^(96 + k - base) has the fewest terms. Only valid for pattern words.
  function automatic advance_t word_advance(input logic pattern);
    power_table_t table_of_powers;
    advance_t matrix;
    int length;
    int weight;
    int best_weight;
    int best_base;
    table_of_powers = powers(pattern);
    length = register_length(pattern);
    for (int k = 0; k < WordBits; k++) begin
      matrix[k] = '0;
      best_weight = 32;
      best_base = 0;
      for (int base = WordBits - length; base >= 0; base--) begin
        weight = $countones(table_of_powers[WordBits + k - base]);
        if (weight < best_weight) begin
          best_weight = weight;
          best_base = base;
        end
      end
      for (int i = 0; i < length; i++) begin
        matrix[k][best_base + i] = table_of_powers[WordBits + k - best_base][i];
      end
    end
    return matrix;
  endfunction

  function automatic logic [WordBits-1:0] advance(input logic [WordBits-1:0] word, input advance_t matrix);
    logic [WordBits-1:0] next_word;
    for (int k = 0; k < WordBits; k++) begin
      next_word[k] = ^(word & matrix[k]);
    end
    return next_word;
  endfunction

  // window length, 2^4 to 2^20 words
  function automatic logic [19:0] window_mask(input logic [4:0] window_log2);
    logic [4:0] length;
    length = window_log2 < 5'd4 ? 5'd4 : (window_log2 > 5'd20 ? 5'd20 : window_log2);
    return 20'((21'd1 << length) - 21'd1);
  endfunction

  // level and bit maps

  // the two-bit Gray map is its own inverse
  function automatic logic [1:0] gray_map(input logic [1:0] value, input logic gray);
    return gray ? {value[1], value[1] ^ value[0]} : value;
  endfunction

  // bits [0] = b(2j), [1] = b(2j+1) to a pair msb first, and back
  function automatic logic [1:0] order_map(input logic [1:0] bits, input logic lsb_first);
    return lsb_first ? bits : {bits[0], bits[1]};
  endfunction

  function automatic logic [1:0] bits_to_level(input logic [1:0] bits, input logic gray, input logic lsb_first);
    return gray_map(order_map(bits, lsb_first), gray);
  endfunction

  function automatic logic [1:0] level_to_bits(input logic [1:0] level, input logic gray, input logic lsb_first);
    return order_map(gray_map(level, gray), lsb_first);
  endfunction

  // choice bit 2 Gray coding, bit 1 precoding, bit 0 LSB-first order
  function automatic logic [WordBits-1:0] decode_word(
    input logic [WordBits-1:0] levels,
    input logic [1:0]          previous_level,
    input logic [2:0]          choice
  );
    logic [WordBits-1:0] bits;
    logic [1:0] last;
    logic [1:0] level;
    last = previous_level;
    for (int j = 0; j < WordSymbols; j++) begin
      level = levels[2*j +: 2];
      if (choice[1]) begin
        level = level + last;
      end
      last = levels[2*j +: 2];
      bits[2*j +: 2] = level_to_bits(level, choice[2], choice[0]);
    end
    return bits;
  endfunction

endpackage
