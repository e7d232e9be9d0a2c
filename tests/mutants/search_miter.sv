// the lane's search side as designed against a copy with one mutant, on shared inputs
module search_miter
  import ed_prbs_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      scan_en,
  input logic                      cfg_enable,
  input logic                      cfg_pattern,
  input logic [4:0]                cfg_window_log2,
  input logic [15:0]               cfg_lock_threshold,
  input logic                      restart,
  input logic                      lost,
  input logic                      word_valid,
  input logic [WordBits-1:0]       word_levels,
  input logic [1:0]                previous_level,
  input logic                      flush,
  input logic                      overflow,
  input logic [7:0]                other_clean,
  input logic [7:0][15:0]          other_errors,
  input logic [7:0][WordBits-1:0]  other_expected,
  input logic [7:0][1:0]           other_level
);

  localparam int OutBits = 24 + 8 + 1 + 8 + 2 + 8 + 1 + 3 + 3 + WordBits + 2 + 1;

  logic [OutBits-1:0] design_out;
  logic [OutBits-1:0] mutant_out;
  logic [7:0]         design_enable;
  logic [7:0]         mutant_enable;

  search_side u_design (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .cfg_pattern        (cfg_pattern),
    .cfg_window_log2    (cfg_window_log2),
    .cfg_lock_threshold (cfg_lock_threshold),
    .restart            (restart),
    .lost               (lost),
    .word_valid         (word_valid),
    .word_levels        (word_levels),
    .previous_level     (previous_level),
    .flush              (flush),
    .overflow           (overflow),
    .other_clean        (other_clean),
    .other_errors       (other_errors),
    .other_expected     (other_expected),
    .other_level        (other_level),
    .unit_choice        (design_out[23:0]),
    .decode_enable      (design_enable),
    .round_seed         (design_out[32]),
    .hold               (design_out[40:33]),
    .count_enable       (design_out[41]),
    .count_first        (design_out[42]),
    .freeze             (design_out[50:43]),
    .handover_ready     (design_out[51]),
    .handover_unit      (design_out[54:52]),
    .handover_choice    (design_out[57:55]),
    .seed_word          (design_out[58 +: WordBits]),
    .seed_level         (design_out[58 + WordBits +: 2]),
    .tracker_enable     (design_out[60 + WordBits])
  );

  search_side_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .cfg_pattern        (cfg_pattern),
    .cfg_window_log2    (cfg_window_log2),
    .cfg_lock_threshold (cfg_lock_threshold),
    .restart            (restart),
    .lost               (lost),
    .word_valid         (word_valid),
    .word_levels        (word_levels),
    .previous_level     (previous_level),
    .flush              (flush),
    .overflow           (overflow),
    .other_clean        (other_clean),
    .other_errors       (other_errors),
    .other_expected     (other_expected),
    .other_level        (other_level),
    .unit_choice        (mutant_out[23:0]),
    .decode_enable      (mutant_enable),
    .round_seed         (mutant_out[32]),
    .hold               (mutant_out[40:33]),
    .count_enable       (mutant_out[41]),
    .count_first        (mutant_out[42]),
    .freeze             (mutant_out[50:43]),
    .handover_ready     (mutant_out[51]),
    .handover_unit      (mutant_out[54:52]),
    .handover_choice    (mutant_out[57:55]),
    .seed_word          (mutant_out[58 +: WordBits]),
    .seed_level         (mutant_out[58 + WordBits +: 2]),
    .tracker_enable     (mutant_out[60 + WordBits])
  );

  // Unit 6's own enable stays inside the side and is the mutated net. The other
  // enables leave it for their units.
  assign design_out[31:24] = design_enable & 8'hBF;
  assign mutant_out[31:24] = mutant_enable & 8'hBF;

  // Outputs are compared once two core edges have passed. Registers start at any value, each side its own, and
  // SPEC_RULES holds the reset over the first two edges.
  logic [1:0] core_edges = 2'd0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (core_edges != 2'd2)
      core_edges <= core_edges + 2'd1;
  end

  assign checking = core_edges == 2'd2;

  always_comb if (checking) assert (design_out == mutant_out);

`ifdef SPEC_RULES
  // The chains shift while scan_en is 1, and the RTL has no chains, so the functions are checked with it at 0.
  always_comb begin
    assume (!scan_en);
    assume (checking || !rst_n);
  end
`endif

`ifdef HELPERS
  // Invariants that make the output check inductive. Each is proved with it, so none is assumed.
  logic core_differs;
  logic loop_differs;
  logic count_differs;
  logic search_differs;

  assign search_differs = {u_design.u_search.phase, u_design.u_search.round, u_design.u_search.rerun,
                           u_design.u_search.word_count, u_design.u_search.post_full, u_design.u_search.frozen,
                           u_design.u_search.check_counted, u_design.u_search.check_first,
                           u_design.u_search.check_post, u_design.u_search.count_enable,
                           u_design.u_search.count_first, u_design.u_search.post_drained,
                           u_design.u_search.round_end, u_design.u_search.ended_round,
                           u_design.u_search.stage_valid, u_design.u_search.stage_round, u_design.u_search.best,
                           u_design.u_search.decided}
                       != {u_mutant.u_search.phase, u_mutant.u_search.round, u_mutant.u_search.rerun,
                           u_mutant.u_search.word_count, u_mutant.u_search.post_full, u_mutant.u_search.frozen,
                           u_mutant.u_search.check_counted, u_mutant.u_search.check_first,
                           u_mutant.u_search.check_post, u_mutant.u_search.count_enable,
                           u_mutant.u_search.count_first, u_mutant.u_search.post_drained,
                           u_mutant.u_search.round_end, u_mutant.u_search.ended_round,
                           u_mutant.u_search.stage_valid, u_mutant.u_search.stage_round, u_mutant.u_search.best,
                           u_mutant.u_search.decided};
  assign core_differs = {u_design.u_hypothesis.decoded, u_design.u_hypothesis.decoded_zero,
                         u_design.u_hypothesis.seeding, u_design.u_hypothesis.loaded}
                     != {u_mutant.u_hypothesis.decoded, u_mutant.u_hypothesis.decoded_zero,
                         u_mutant.u_hypothesis.seeding, u_mutant.u_hypothesis.loaded};
  assign loop_differs = {u_design.u_hypothesis.expected, u_design.u_hypothesis.zero_held,
                         u_design.u_hypothesis.last_level}
                     != {u_mutant.u_hypothesis.expected, u_mutant.u_hypothesis.zero_held,
                         u_mutant.u_hypothesis.last_level};
  assign count_differs = u_design.u_hypothesis.group_errors != u_mutant.u_hypothesis.group_errors;

  logic in_seed;
  logic in_window;
  logic seed_loaded;
  logic refresh;

  assign in_seed = u_design.u_search.phase == 2'd0;
  assign in_window = u_design.u_search.phase == 2'd1;
  assign seed_loaded = in_window && u_design.u_hypothesis.loaded && u_design.u_hypothesis.seeding
                       && !core_differs && !u_design.u_search.check_counted && u_design.u_search.word_count == '0;
  assign refresh = in_window && u_design.u_hypothesis.loaded && !core_differs && !loop_differs;

  logic errors_differ;
  logic groups_differ;

  assign errors_differ = u_design.u_hypothesis.window_errors != u_mutant.u_hypothesis.window_errors;
  assign groups_differ = u_design.u_search.group_best != u_mutant.u_search.group_best;

  always_comb begin
    if (checking) begin

      // both searches hold the same state
      assert (!search_differs);

      // one round of eight units, with nothing frozen or decided before the hand-over window
      assert (u_design.u_search.round == 2'd0 && !u_design.u_search.rerun);
      assert (!in_seed || !u_design.u_search.check_counted);
      assert (!(in_seed || in_window) || u_design.u_search.frozen == '0 && u_design.u_search.round_end == '0
              && !u_design.u_search.stage_valid && !u_design.u_search.decided
              && u_design.u_search.best.choice == 3'd0);

      // unit 6 differs only up to its seed word and the loop edge behind it
      assert (!core_differs || in_seed);
      assert (!loop_differs || !u_design.u_search.count_enable && (in_seed || seed_loaded));

      // a differing error tally is replaced before it is counted
      assert (!count_differs || !u_design.u_search.count_enable
              && (in_seed || in_window && u_design.u_search.word_count == '0 && !u_design.u_search.check_counted
                  || refresh && u_design.u_search.word_count == 20'd1));

      // registers without reset are written before they are read: the window count by the first word of a
      // window, the group minima by the end of the window
      assert (!errors_differ || in_seed
              || in_window && u_design.u_search.word_count == '0 && !u_design.u_search.check_counted
                 && !u_design.u_search.count_enable
              || in_window && u_design.u_search.word_count == 20'd1 && u_design.u_search.check_first
                 && u_design.u_search.check_counted && !u_design.u_search.count_enable
              || in_window && u_design.u_search.word_count != '0 && !u_design.u_search.check_first
                 && u_design.u_search.count_first && u_design.u_search.count_enable);
      assert (!groups_differ || !u_design.u_search.stage_valid
              && (in_seed || in_window || u_design.u_search.round_end != '0));
    end
  end
`endif

endmodule
