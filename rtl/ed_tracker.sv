module ed_tracker
  import ed_prbs_pkg::*;
#(
  parameter int NUM_HYPOTHESES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      word_valid,
  input  logic [WordBits-1:0]       word_levels,
  input  logic                      flush,
  input  logic                      overflow,
  input  logic                      restart,
  input  logic                      pipeline_enable,
  input  logic [NUM_HYPOTHESES-1:0] freeze,
  input  logic                      handover_ready,
  input  logic [2:0]                handover_unit,
  input  logic [2:0]                handover_choice,
  input  logic [WordBits-1:0]       seed_word,
  input  logic [1:0]                seed_level,
  input  logic                      pattern,
  input  logic [4:0]                window_log2,
  input  logic [15:0]               unlock_threshold,
  output logic                      tracking,
  output logic [2:0]                locked_choice,
  output logic                      lost,
  output logic                      count_valid,
  output logic [6:0]                word_bit_errors,
  output logic [5:0]                word_symbol_errors,
  output logic                      event_valid,
  output logic [1:0]                event_kind,
  output logic [5:0]                event_bin,
  output logic [5:0]                event_interval,
  output logic [5:0]                event_position
);

  localparam advance_t Word13 = word_advance(1'b0);
  localparam advance_t Word31 = word_advance(1'b1);
  localparam int Groups = 8;
  localparam int GroupBits = WordBits / Groups;
  localparam int SymbolGroups = 4;
  localparam int GroupSymbols = WordSymbols / SymbolGroups;

  typedef struct packed {
    logic valid;
    logic flush;
    logic overflow;
    logic timeout;
    logic restart;
    logic handover;
  } slot_t;

  logic                                  pipeline_clock_enable;
  logic                                  generator_clock_enable;
  logic                                  pipeline_clk;
  logic                                  generator_clk;
  logic [7:0]                            idle_cycles;
  logic                                  timeout;
  slot_t [7:1]                           slot;
  logic [4:2][NUM_HYPOTHESES-1:0]        frozen_at;
  logic [5:1][WordBits-1:0]              levels;
  logic                                  generating;
  logic                                  take_handover;
  logic                                  locked_pattern;
  logic [WordBits-1:0]                   generator;
  logic [1:0]                            carry;
  logic [WordBits-1:0]                   generator_next;
  logic [WordSymbols-1:0][1:0]           mapped_next;
  logic [WordSymbols-1:0][1:0]           mapped;
  logic [WordSymbols-1:0][1:0]           prefix;
  logic [WordSymbols-1:0][1:0]           expected_next;
  logic [WordSymbols-1:0][1:0]           expected;
  logic [1:0]                            expected_before;
  logic [WordSymbols-1:0][1:0]           received;
  logic [WordSymbols-1:0][1:0]           preceding;
  logic [WordSymbols-1:0]                symbol_errors;
  logic [WordBits-1:0]                   bit_differences;
  logic [WordSymbols-1:0]                first_hot;
  logic [WordSymbols-1:0]                last_hot;
  logic [5:0]                            first_next;
  logic [5:0]                            last_next;
  logic [5:0]                            bin_next;
  logic [Groups-1:0][3:0]                bit_groups;
  logic [SymbolGroups-1:0][3:0]          symbol_groups;
  logic                                  any_error_6;
  logic [5:0]                            first_6;
  logic [5:0]                            last_6;
  logic [5:0]                            bin_6;
  logic [6:0]                            bit_sum;
  logic [5:0]                            symbol_sum;
  logic [6:0]                            bit_errors_7;
  logic [5:0]                            symbol_errors_7;
  logic                                  any_error_7;
  logic [5:0]                            first_7;
  logic [5:0]                            last_7;
  logic [5:0]                            bin_7;
  logic [19:0]                           mask;
  logic [19:0]                           window_count;
  logic [15:0]                           window_errors;
  logic [15:0]                           window_threshold;
  logic [16:0]                           window_total;
  logic [62:0]                           gap;
  logic [63:0]                           gap_step;
  logic [63:0]                           distance;
  logic [5:0]                            interval;
  logic                                  other_cause;
  logic [2:0]                            cause;
  logic                                  lose;
  logic                                  counted;
  logic                                  starting;

  // clock gates

  assign pipeline_clock_enable = pipeline_enable | generating;
  assign generator_clock_enable = take_handover | generating & slot[4].valid | !rst_n;

  ed_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  ed_clock_gate u_generator_gate (
    .clk         (clk),
    .enable      (generator_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (generator_clk)
  );

  // slot flags, one a core cycle

  assign timeout = !word_valid && idle_cycles == 8'hFF;

  always_ff @(posedge clk) begin
    if (!rst_n || word_valid) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 8'hFF) begin
      idle_cycles <= idle_cycles + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      frozen_at <= '0;
    end else begin
      slot[1] <= '{valid: word_valid, flush: flush, overflow: overflow, timeout: timeout, restart: restart, handover: 1'b0};
      slot[2] <= slot[1];
      slot[3] <= slot[2];
      slot[4] <= slot[3];
      slot[5] <= slot[4];
      slot[5].handover <= take_handover;
      slot[6] <= slot[5];
      slot[7] <= slot[6];
      frozen_at[2] <= freeze;
      frozen_at[3] <= frozen_at[2];
      frozen_at[4] <= frozen_at[3];
    end
  end

  // received levels wait for the hand-over decision

  always_ff @(posedge pipeline_clk) begin
    levels[1] <= word_levels;
    for (int s = 2; s <= 5; s++) begin
      levels[s] <= levels[s-1];
    end
  end

  // hand-over and pattern generator

  // The hand-over is checked four cycles after its word. The search decides on
  // a window four cycles after the first word behind it at the latest, and that
  // word may already be the hand-over word.
  assign take_handover = handover_ready && frozen_at[4][handover_unit] && !generating;

  always_ff @(posedge clk) begin
    if (!rst_n || lose) begin
      generating <= 1'b0;
    end else if (take_handover) begin
      generating <= 1'b1;
    end
  end

  // The generator keeps the next word both as pattern bits, to advance, and as
  // levels mapped one cycle ahead, so that the map is not in front of the
  // prefix sum.
  assign generator_next = locked_pattern ? advance(generator, Word31) : advance(generator, Word13);

  always_comb begin
    for (int j = 0; j < WordSymbols; j++) begin
      if (take_handover) begin
        mapped_next[j] = bits_to_level(seed_word[2*j +: 2], handover_choice[2], handover_choice[0]);
      end else begin
        mapped_next[j] = bits_to_level(generator_next[2*j +: 2], locked_choice[2], locked_choice[0]);
      end
    end
  end

  always_ff @(posedge generator_clk) begin
    if (!rst_n) begin
      locked_choice <= '0;
      locked_pattern <= 1'b0;
      carry <= '0;
    end else if (take_handover) begin
      generator <= seed_word;
      carry <= seed_level;
      locked_choice <= handover_choice;
      locked_pattern <= pattern;
    end else begin
      generator <= generator_next;
      carry <= expected_next[WordSymbols-1];
    end
  end

  always_ff @(posedge generator_clk) begin
    mapped <= mapped_next;
  end

  // expected levels, precoded as an alternating prefix sum

  always_comb begin
    for (int j = 0; j < WordSymbols; j++) begin
      prefix[j] = j % 2 == 1 ? 2'd0 - mapped[j] : mapped[j];
    end
    for (int span = 1; span < WordSymbols; span = span * 2) begin
      for (int j = WordSymbols - 1; j >= span; j--) begin
        prefix[j] = prefix[j] + prefix[j-span];
      end
    end
    for (int j = 0; j < WordSymbols; j++) begin
      if (!locked_choice[1]) begin
        expected_next[j] = mapped[j];
      end else if (j % 2 == 1) begin
        expected_next[j] = carry - prefix[j];
      end else begin
        expected_next[j] = prefix[j] - carry;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    expected <= expected_next;
    expected_before <= carry;
  end

  // compare

  assign received = levels[5];

  always_comb begin
    logic seen;
    preceding[0] = expected_before;
    for (int j = 1; j < WordSymbols; j++) begin
      preceding[j] = expected[j-1];
    end
    for (int j = 0; j < WordSymbols; j++) begin
      bit_differences[2*j +: 2] = gray_map(expected[j], locked_choice[2]) ^ gray_map(received[j], locked_choice[2]);
      symbol_errors[j] = expected[j] != received[j];
    end
    seen = 1'b0;
    for (int j = 0; j < WordSymbols; j++) begin
      first_hot[j] = symbol_errors[j] && !seen;
      seen = seen | symbol_errors[j];
    end
    seen = 1'b0;
    for (int j = WordSymbols - 1; j >= 0; j--) begin
      last_hot[j] = symbol_errors[j] && !seen;
      seen = seen | symbol_errors[j];
    end
    first_next = '0;
    last_next = '0;
    bin_next = '0;
    for (int j = 0; j < WordSymbols; j++) begin
      if (first_hot[j]) begin
        first_next = first_next | 6'(j);
        bin_next = bin_next | {preceding[j], expected[j], received[j]};
      end
      if (last_hot[j]) begin
        last_next = last_next | 6'(j);
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int g = 0; g < Groups; g++) begin
      bit_groups[g] <= 4'($countones(bit_differences[g*GroupBits +: GroupBits]));
    end
    for (int g = 0; g < SymbolGroups; g++) begin
      symbol_groups[g] <= 4'($countones(symbol_errors[g*GroupSymbols +: GroupSymbols]));
    end
    any_error_6 <= |symbol_errors;
    first_6 <= first_next;
    last_6 <= last_next;
    bin_6 <= bin_next;
  end

  // word totals

  always_comb begin
    bit_sum = '0;
    for (int g = 0; g < Groups; g++) begin
      bit_sum = bit_sum + 7'(bit_groups[g]);
    end
    symbol_sum = '0;
    for (int g = 0; g < SymbolGroups; g++) begin
      symbol_sum = symbol_sum + 6'(symbol_groups[g]);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    bit_errors_7 <= bit_sum;
    symbol_errors_7 <= symbol_sum;
    any_error_7 <= any_error_6;
    first_7 <= first_6;
    last_7 <= last_6;
    bin_7 <= bin_6;
  end

  // lock state, windows and loss of lock

  assign mask = window_mask(window_log2);
  assign window_total = {1'b0, window_errors} + 17'(bit_errors_7);
  assign other_cause = slot[7].flush || slot[7].overflow || slot[7].timeout || slot[7].restart;
  assign lose = tracking && (other_cause || slot[7].valid && window_total > {1'b0, window_threshold});
  assign counted = tracking && slot[7].valid && !lose;
  assign starting = !tracking && slot[7].handover;

  // Symbols since the last errored symbol saturate at 2^63 - 1, where the
  // interval bin already reads 63.
  assign gap_step = {1'b0, gap} + 64'(WordSymbols);

  always_comb begin
    if (slot[7].flush) begin
      cause = 3'd1;
    end else if (slot[7].overflow) begin
      cause = 3'd2;
    end else if (slot[7].timeout) begin
      cause = 3'd3;
    end else if (slot[7].restart) begin
      cause = 3'd4;
    end else begin
      cause = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      lost <= 1'b0;
    end else begin
      tracking <= starting || tracking && !lose;
      lost <= lose;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (starting) begin
      window_count <= '0;
      window_errors <= '0;
      window_threshold <= unlock_threshold;
      gap <= '0;
    end else if (counted) begin
      if (window_count == mask) begin
        window_count <= '0;
        window_errors <= '0;
        window_threshold <= unlock_threshold;
      end else begin
        window_count <= window_count + 20'd1;
        window_errors <= window_total[15:0];
      end
      if (any_error_7) begin
        gap <= 63'(6'd47 - last_7);
      end else if (gap_step[63]) begin
        gap <= '1;
      end else begin
        gap <= gap_step[62:0];
      end
    end
  end

  // error interval, floor of log2 of the distance

  assign distance = {1'b0, gap} + 64'(first_7) + 64'd1;

  always_comb begin
    interval = '0;
    for (int b = 1; b < 64; b++) begin
      if (distance[b]) begin
        interval = 6'(b);
      end
    end
  end

  // word results and events

  assign count_valid = counted;
  assign word_bit_errors = bit_errors_7;
  assign word_symbol_errors = symbol_errors_7;

  always_comb begin
    event_valid = 1'b0;
    event_kind = 2'd0;
    event_bin = '0;
    event_interval = '0;
    event_position = '0;
    if (starting) begin
      event_valid = 1'b1;
      event_kind = 2'd1;
      event_bin = {3'd0, locked_choice};
    end else if (lose) begin
      event_valid = 1'b1;
      event_kind = 2'd2;
      event_bin = {3'd0, cause};
    end else if (counted && any_error_7) begin
      event_valid = 1'b1;
      event_kind = 2'd0;
      event_bin = bin_7;
      event_interval = interval;
      event_position = first_7;
    end else if (!tracking && slot[7].overflow) begin
      event_valid = 1'b1;
      event_kind = 2'd3;
    end
  end

endmodule
