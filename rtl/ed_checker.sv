module ed_checker #(
  parameter int NUM_HYPOTHESES = 8
) (
  input  logic        clk,                 // core clock after the scan mux
  input  logic        rst_n,               // synchronized core reset, used synchronously
  input  logic        scan_en,             // test enable of the clock gates
  input  logic        word_valid,          // one check word this cycle (from the gearbox, registered)
  input  logic [95:0] word_levels,         // symbol j (0 earliest) at [2j+1:2j]
  input  logic        flush,               // level: the input FIFO is held flushed (forwarded-side reset)
  input  logic        overflow,            // one-cycle pulse: a word was lost at a full input FIFO
  input  logic        cfg_enable,
  input  logic        cfg_pattern,         // 0 PRBS13Q, 1 PRBS31Q
  input  logic [4:0]  cfg_window_log2,
  input  logic [15:0] cfg_lock_threshold,
  input  logic [15:0] cfg_unlock_threshold,
  input  logic        cmd_restart,         // one-cycle pulses
  input  logic        cmd_snapshot,
  input  logic        cmd_clear,
  input  logic [1:0]  cmd_read_select,
  output logic        status_locked,       // all outputs from flip-flops
  output logic [2:0]  status_choice,
  output logic [63:0] status_count,
  output logic        event_valid,
  output logic [1:0]  event_kind,
  output logic [5:0]  event_bin,
  output logic [5:0]  event_interval,
  output logic [5:0]  event_position
);

  import ed_prbs_pkg::*;

  localparam int Units = NUM_HYPOTHESES;

  logic [1:0]                    previous_level;
  logic                          restart;
  logic [Units-1:0][2:0]         unit_choice;
  logic [Units-1:0]              decode_enable;
  logic                          round_seed;
  logic [Units-1:0]              hold;
  logic                          count_enable;
  logic                          count_first;
  logic [Units-1:0]              word_clean;
  logic [Units-1:0][WordBits-1:0] expected;
  logic [Units-1:0][1:0]         last_level;
  logic [Units-1:0][15:0]        window_errors;
  logic [Units-1:0]              freeze;
  logic                          handover_ready;
  logic [2:0]                    handover_unit;
  logic [2:0]                    handover_choice;
  logic [WordBits-1:0]           seed_word;
  logic [1:0]                    seed_level;
  logic                          tracker_enable;
  logic                          lost;
  logic                          count_valid;
  logic [6:0]                    word_bit_errors;
  logic [5:0]                    word_symbol_errors;
  logic                          word_event_valid;
  logic [1:0]                    word_event_kind;
  logic [5:0]                    word_event_bin;
  logic [5:0]                    word_event_interval;
  logic [5:0]                    word_event_position;
  logic [63:0]                   bit_count;
  logic [63:0]                   bit_error_count;
  logic [63:0]                   symbol_error_count;
  logic [63:0]                   bit_count_snapshot;
  logic [63:0]                   bit_error_snapshot;
  logic [63:0]                   symbol_error_snapshot;

  // precoder history for decoding

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_level <= '0;
    end else if (word_valid) begin
      previous_level <= word_levels[WordBits-1 -: 2];
    end
  end

  assign restart = cmd_restart || !cfg_enable;

  // lock hypotheses

  for (genvar i = 0; i < Units; i++) begin : g_unit
    ed_hypothesis u_hypothesis (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .pattern        (cfg_pattern),
      .choice         (unit_choice[i]),
      .decode_enable  (decode_enable[i]),
      .round_seed     (round_seed),
      .hold           (hold[i]),
      .word_valid     (word_valid),
      .word_levels    (word_levels),
      .previous_level (previous_level),
      .count_enable   (count_enable),
      .count_first    (count_first),
      .word_clean     (word_clean[i]),
      .expected       (expected[i]),
      .last_level     (last_level[i]),
      .window_errors  (window_errors[i])
    );
  end

  ed_search #(
    .NUM_HYPOTHESES (Units)
  ) u_search (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_enable         (cfg_enable),
    .cfg_window_log2    (cfg_window_log2),
    .cfg_lock_threshold (cfg_lock_threshold),
    .restart            (cmd_restart),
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

  ed_tracker #(
    .NUM_HYPOTHESES (Units)
  ) u_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word_levels        (word_levels),
    .flush              (flush),
    .overflow           (overflow),
    .restart            (restart),
    .pipeline_enable    (tracker_enable),
    .freeze             (freeze),
    .handover_ready     (handover_ready),
    .handover_unit      (handover_unit),
    .handover_choice    (handover_choice),
    .seed_word          (seed_word),
    .seed_level         (seed_level),
    .pattern            (cfg_pattern),
    .window_log2        (cfg_window_log2),
    .unlock_threshold   (cfg_unlock_threshold),
    .tracking           (status_locked),
    .locked_choice      (status_choice),
    .lost               (lost),
    .count_valid        (count_valid),
    .word_bit_errors    (word_bit_errors),
    .word_symbol_errors (word_symbol_errors),
    .event_valid        (word_event_valid),
    .event_kind         (word_event_kind),
    .event_bin          (word_event_bin),
    .event_interval     (word_event_interval),
    .event_position     (word_event_position)
  );

  // live counters and snapshot

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_count <= '0;
      bit_error_count <= '0;
      symbol_error_count <= '0;
    end else if (cmd_clear) begin
      // a check word counted in the clear's cycle is the first of the new counts
      bit_count <= count_valid ? 64'(WordBits) : '0;
      bit_error_count <= count_valid ? 64'(word_bit_errors) : '0;
      symbol_error_count <= count_valid ? 64'(word_symbol_errors) : '0;
    end else if (count_valid) begin
      bit_count <= bit_count + 64'(WordBits);
      bit_error_count <= bit_error_count + 64'(word_bit_errors);
      symbol_error_count <= symbol_error_count + 64'(word_symbol_errors);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_count_snapshot <= '0;
      bit_error_snapshot <= '0;
      symbol_error_snapshot <= '0;
    end else if (cmd_snapshot) begin
      bit_count_snapshot <= bit_count;
      bit_error_snapshot <= bit_error_count;
      symbol_error_snapshot <= symbol_error_count;
    end
  end

  // read port

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_count <= '0;
    end else begin
      case (cmd_read_select)
        2'd0: status_count <= bit_count_snapshot;
        2'd1: status_count <= bit_error_snapshot;
        2'd2: status_count <= symbol_error_snapshot;
        default: status_count <= '0;
      endcase
    end
  end

  // event register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_kind <= '0;
      event_bin <= '0;
      event_interval <= '0;
      event_position <= '0;
    end else begin
      event_valid <= word_event_valid;
      event_kind <= word_event_kind;
      event_bin <= word_event_bin;
      event_interval <= word_event_interval;
      event_position <= word_event_position;
    end
  end

endmodule
