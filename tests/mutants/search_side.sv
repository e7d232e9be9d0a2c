// the lane's search and hypothesis unit 6, connected as in ed_checker; the other units' outputs come in as ports
module search_side
  import ed_prbs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      cfg_enable,
  input  logic                      cfg_pattern,
  input  logic [4:0]                cfg_window_log2,
  input  logic [15:0]               cfg_lock_threshold,
  input  logic                      restart,
  input  logic                      lost,
  input  logic                      word_valid,
  input  logic [WordBits-1:0]       word_levels,
  input  logic [1:0]                previous_level,
  input  logic                      flush,
  input  logic                      overflow,
  input  logic [7:0]                other_clean,
  input  logic [7:0][15:0]          other_errors,
  input  logic [7:0][WordBits-1:0]  other_expected,
  input  logic [7:0][1:0]           other_level,
  output logic [7:0][2:0]           unit_choice,
  output logic [7:0]                decode_enable,
  output logic                      round_seed,
  output logic [7:0]                hold,
  output logic                      count_enable,
  output logic                      count_first,
  output logic [7:0]                freeze,
  output logic                      handover_ready,
  output logic [2:0]                handover_unit,
  output logic [2:0]                handover_choice,
  output logic [WordBits-1:0]       seed_word,
  output logic [1:0]                seed_level,
  output logic                      tracker_enable
);

  localparam int Unit = 6;

  logic [7:0]                word_clean;
  logic [7:0][15:0]          window_errors;
  logic [7:0][WordBits-1:0]  expected;
  logic [7:0][1:0]           last_level;
  logic                      unit_clean;
  logic [15:0]               unit_errors;
  logic [WordBits-1:0]       unit_expected;
  logic [1:0]                unit_level;

  always_comb begin
    word_clean = other_clean;
    window_errors = other_errors;
    expected = other_expected;
    last_level = other_level;
    word_clean[Unit] = unit_clean;
    window_errors[Unit] = unit_errors;
    expected[Unit] = unit_expected;
    last_level[Unit] = unit_level;
  end

  ed_hypothesis u_hypothesis (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pattern        (cfg_pattern),
    .choice         (unit_choice[Unit]),
    .decode_enable  (decode_enable[Unit]),
    .round_seed     (round_seed),
    .hold           (hold[Unit]),
    .word_valid     (word_valid),
    .word_levels    (word_levels),
    .previous_level (previous_level),
    .count_enable   (count_enable),
    .count_first    (count_first),
    .word_clean     (unit_clean),
    .expected       (unit_expected),
    .last_level     (unit_level),
    .window_errors  (unit_errors)
  );

  ed_search #(
    .NUM_HYPOTHESES (8)
  ) u_search (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_enable         (cfg_enable),
    .cfg_window_log2    (cfg_window_log2),
    .cfg_lock_threshold (cfg_lock_threshold),
    .restart            (restart),
    .lost               (lost),
    .word_valid         (word_valid),
    .flush              (flush),
    .overflow           (overflow),
    .word_clean         (word_clean),
    .window_errors      (window_errors),
    .expected           (expected),
    .last_level         (last_level),
    .unit_choice        (unit_choice),
    .decode_enable      (decode_enable),
    .round_seed         (round_seed),
    .hold               (hold),
    .count_enable       (count_enable),
    .count_first        (count_first),
    .freeze             (freeze),
    .handover_ready     (handover_ready),
    .handover_unit      (handover_unit),
    .handover_choice    (handover_choice),
    .seed_word          (seed_word),
    .seed_level         (seed_level),
    .tracker_enable     (tracker_enable)
  );

endmodule
