module ed_search
  import ed_prbs_pkg::*;
#(
  parameter int NUM_HYPOTHESES = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    cfg_enable,
  input  logic [4:0]                              cfg_window_log2,
  input  logic [15:0]                             cfg_lock_threshold,
  input  logic                                    restart,
  input  logic                                    lost,
  input  logic                                    word_valid,
  input  logic                                    flush,
  input  logic                                    overflow,
  input  logic [NUM_HYPOTHESES-1:0]               word_clean,
  input  logic [NUM_HYPOTHESES-1:0][15:0]         window_errors,
  input  logic [NUM_HYPOTHESES-1:0][WordBits-1:0] expected,
  input  logic [NUM_HYPOTHESES-1:0][1:0]          last_level,
  output logic [NUM_HYPOTHESES-1:0][2:0]          unit_choice,
  output logic [NUM_HYPOTHESES-1:0]               decode_enable,
  output logic                                    round_seed,
  output logic [NUM_HYPOTHESES-1:0]               hold,
  output logic                                    count_enable,
  output logic                                    count_first,
  output logic [NUM_HYPOTHESES-1:0]               freeze,
  output logic                                    handover_ready,
  output logic [2:0]                              handover_unit,
  output logic [2:0]                              handover_choice,
  output logic [WordBits-1:0]                     seed_word,
  output logic [1:0]                              seed_level,
  output logic                                    tracker_enable
);

  localparam int Units = NUM_HYPOTHESES;
  localparam int Rounds = (8 + Units - 1) / Units;
  localparam int LastRound = Rounds - 1;
  localparam int GroupSize = 4;
  localparam int Groups = (Units + GroupSize - 1) / GroupSize;

  typedef enum logic [1:0] {
    Seed,
    Window,
    Post,
    Locked
  } phase_t;

  // A candidate's key is {ineligible, errors}; only an idle unit's choice is ineligible. below is no part of the
  // key: it marks the winner of the rounds so far as below LOCK_THRESHOLD.
  typedef struct packed {
    logic        ineligible;
    logic [15:0] errors;
    logic [2:0]  choice;
    logic        below;
  } candidate_t;

  phase_t                       phase;
  logic [1:0]                   round;
  logic                         rerun;
  logic [19:0]                  word_count;
  logic                         post_full;
  logic                         post_drained;
  logic [Units-1:0]             frozen;
  logic [19:0]                  mask;
  logic                         window_last;
  logic                         search_restart;
  logic                         active;
  logic                         take;
  logic                         no_winner;
  logic                         expired;
  logic                         winner_exists;
  logic                         winner_here;
  logic                         rerun_start;
  logic [2:0]                   winner_unit;
  logic [1:0]                   winner_round;
  logic [Units-1:0]             used;
  logic                         check_counted;
  logic                         check_first;
  logic [Units-1:0]             check_post;
  logic [2:0]                   round_end;
  logic [2:0][1:0]              ended_round;
  logic                         stage_valid;
  logic [1:0]                   stage_round;
  candidate_t [Groups-1:0]      group_best;
  candidate_t [Groups-1:0]      group_next;
  candidate_t                   best;
  candidate_t                   best_next;
  logic                         decided;

  // lowest key wins, the earlier candidate on a tie
  function automatic logic [GroupSize-1:0] lowest(input candidate_t [GroupSize-1:0] candidates, input int count);
    logic [GroupSize-1:0] wins;
    for (int a = 0; a < GroupSize; a++) begin
      wins[a] = a < count;
      for (int b = 0; b < GroupSize; b++) begin
        if (b < count && b < a) begin
          wins[a] = wins[a] & ({candidates[a].ineligible, candidates[a].errors} < {candidates[b].ineligible, candidates[b].errors});
        end
        if (b < count && b > a) begin
          wins[a] = wins[a] & ({candidates[a].ineligible, candidates[a].errors} <= {candidates[b].ineligible, candidates[b].errors});
        end
      end
    end
    return wins;
  endfunction

  function automatic candidate_t pick(input candidate_t [GroupSize-1:0] candidates, input logic [GroupSize-1:0] wins);
    candidate_t picked;
    picked = '0;
    for (int a = 0; a < GroupSize; a++) begin
      if (wins[a]) begin
        picked = picked | candidates[a];
      end
    end
    return picked;
  endfunction

  function automatic logic [3:0] choice_of(input logic [1:0] round_index, input int unit);
    return 4'(int'(round_index) * Units + unit);
  endfunction

  // round and window

  assign mask = window_mask(cfg_window_log2);
  assign window_last = word_count == mask;
  assign winner_exists = best.below;
  assign winner_unit = 3'(int'(best.choice) % Units);
  assign winner_round = 2'(int'(best.choice) / Units);
  assign winner_here = decided && winner_exists && winner_round == round;
  assign rerun_start = phase == Post && decided && winner_exists && winner_round != round;
  assign no_winner = phase == Post && decided && !winner_exists;
  assign expired = phase == Post && winner_here && post_drained && !frozen[winner_unit];
  // A loss of lock restarts only a search that is still locked, because a
  // restart command has already restarted it when its loss comes back.
  // An overflow restarts a search that is not locked, as a flush does: the
  // dropped word lies at most 14 check words behind the overflow pulse (eight
  // FIFO words, the gearbox's seven slots and its output word), and a new
  // search takes a seed word and a window of at least 16 words before its
  // hand-over word, which so lies behind the dropped word. An overflow once
  // the phase is Locked reaches the tracker behind the hand-over word, and
  // is a loss of lock there.
  assign search_restart = !cfg_enable || restart || flush || overflow && phase != Locked ||
                          lost && phase == Locked || no_winner || expired;
  assign active = phase != Locked;
  assign take = word_valid && active && !search_restart;
  assign round_seed = take && phase == Seed;

  always_comb begin
    for (int i = 0; i < Units; i++) begin
      used[i] = choice_of(round, i) < 4'd8;
      unit_choice[i] = choice_of(round, i)[2:0];
      decode_enable[i] = active && !search_restart && used[i] && !frozen[i];
      hold[i] = frozen[i];
      freeze[i] = check_post[i] && word_clean[i] && !frozen[i] && phase == Post;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || search_restart) begin
      phase <= Seed;
      round <= '0;
      rerun <= 1'b0;
      word_count <= '0;
      post_full <= 1'b0;
      frozen <= '0;
    end else if (rerun_start) begin
      phase <= Seed;
      round <= winner_round;
      rerun <= 1'b1;
      word_count <= '0;
      post_full <= 1'b0;
      frozen <= '0;
    end else begin
      frozen <= frozen | freeze;
      if (phase == Post && winner_here && frozen[winner_unit]) begin
        phase <= Locked;
      end
      if (take) begin
        case (phase)
          Seed: begin
            phase <= Window;
            word_count <= '0;
          end
          Window: begin
            if (window_last) begin
              word_count <= '0;
              if (rerun || round == 2'(LastRound)) begin
                phase <= Post;
              end else begin
                phase <= Seed;
                round <= round + 2'd1;
              end
            end else begin
              word_count <= word_count + 20'd1;
            end
          end
          Post: begin
            if (!post_full) begin
              word_count <= word_count + 20'd1;
              post_full <= window_last;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // per-word flags towards the units

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_counted <= 1'b0;
      check_first <= 1'b0;
      check_post <= '0;
      count_enable <= 1'b0;
      count_first <= 1'b0;
      post_drained <= 1'b0;
    end else begin
      check_counted <= take && phase == Window;
      check_first <= take && phase == Window && word_count == '0;
      for (int i = 0; i < Units; i++) begin
        check_post[i] <= take && phase == Post && !post_full && !flush && !overflow && decode_enable[i];
      end
      count_enable <= check_counted;
      count_first <= check_first;
      post_drained <= post_full && phase == Post && !search_restart;
    end
  end

  // round decision, on counts that settle three cycles after its last word

  always_ff @(posedge clk) begin
    if (!rst_n || search_restart) begin
      round_end <= '0;
      ended_round <= '0;
    end else begin
      round_end <= {round_end[1:0], take && phase == Window && window_last && !rerun};
      ended_round <= {ended_round[1:0], round};
    end
  end

  always_comb begin
    candidate_t [GroupSize-1:0] members;
    logic [3:0] choice;
    for (int g = 0; g < Groups; g++) begin
      members = '0;
      for (int m = 0; m < GroupSize; m++) begin
        if (g * GroupSize + m < Units) begin
          choice = choice_of(ended_round[2], g * GroupSize + m);
          members[m].errors = window_errors[g * GroupSize + m];
          members[m].ineligible = choice >= 4'd8;
          members[m].choice = choice[2:0];
        end
      end
      group_next[g] = pick(members, lowest(members, Units - g * GroupSize < GroupSize ? Units - g * GroupSize : GroupSize));
    end
  end

  // The fewest errors over the rounds so far win, the lowest choice on a tie,
  // and LOCK_THRESHOLD is compared with the winner's count alone. The winner
  // of the last round's stage is the search's, and its below flag holds
  // through the hand-over.
  always_comb begin
    candidate_t [GroupSize-1:0] finalists;
    finalists = '0;
    finalists[0] = best;
    for (int g = 0; g < Groups; g++) begin
      finalists[g+1] = group_best[g];
    end
    for (int f = 0; f < GroupSize; f++) begin
      finalists[f].below = f <= Groups && !finalists[f].ineligible && finalists[f].errors < cfg_lock_threshold;
    end
    best_next = pick(finalists, lowest(finalists, Groups + 1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || search_restart) begin
      stage_valid <= 1'b0;
      stage_round <= '0;
      best <= '{ineligible: 1'b1, errors: 16'hFFFF, choice: 3'd0, below: 1'b0};
      decided <= 1'b0;
    end else begin
      stage_valid <= round_end[2];
      stage_round <= ended_round[2];
      if (stage_valid) begin
        best <= best_next;
        decided <= stage_round == 2'(LastRound);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round_end[2]) begin
      group_best <= group_next;
    end
  end

  // hand-over

  assign handover_ready = winner_here && (phase == Post || phase == Locked);
  assign handover_unit = winner_unit;
  assign handover_choice = best.choice;
  assign seed_word = expected[winner_unit];
  assign seed_level = last_level[winner_unit];
  assign tracker_enable = phase == Post || phase == Locked;

endmodule
