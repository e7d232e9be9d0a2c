package ed_model_pkg;

  localparam int LINE_SYMBOLS = 64;
  localparam int CHECK_SYMBOLS = 48;
  localparam int CHECK_BITS = 96;
  localparam int NUM_CHOICES = 8;
  localparam int MODEL_HYPOTHESES = 8;
  // the lanes' NUM_HYPOTHESES in this build of the bench: 8, or the value of the macro LANE_HYPOTHESES
`ifdef LANE_HYPOTHESES
  localparam int BUILT_HYPOTHESES = `LANE_HYPOTHESES;
`else
  localparam int BUILT_HYPOTHESES = MODEL_HYPOTHESES;
`endif

  localparam bit [1:0] KIND_BIN = 2'd0;
  localparam bit [1:0] KIND_LOCK = 2'd1;
  localparam bit [1:0] KIND_LOSS = 2'd2;
  localparam bit [1:0] KIND_OVERFLOW = 2'd3;

  localparam int CAUSE_ERRORS = 0;
  localparam int CAUSE_FLUSH = 1;
  localparam int CAUSE_OVERFLOW = 2;
  localparam int CAUSE_TIMEOUT = 3;
  localparam int CAUSE_RESTART = 4;

  typedef bit [95:0] pattern_word_t;
  typedef bit [95:0] check_word_t;
  typedef bit [127:0] line_word_t;

  typedef struct packed {
    bit [1:0] kind;
    bit [2:0] lane;
    bit [5:0] bin;
    bit [5:0] interval;
    bit [5:0] position;
    bit [40:0] stamp;
  } event_record_t;

  // expected lane event; any_run stands for a run of events that the model cannot follow
  typedef struct packed {
    bit any_run;
    bit [1:0] kind;
    bit [5:0] bin;
    bit [5:0] interval;
    bit [5:0] position;
  } lane_event_t;

  typedef struct packed {
    bit [63:0] bits;
    bit [63:0] bit_errors;
    bit [63:0] symbol_errors;
  } counter_set_t;

  function automatic event_record_t unpack_record(bit [63:0] raw);
    return event_record_t'(raw);
  endfunction

  function automatic string event_text(bit [1:0] kind, bit [5:0] bin, bit [5:0] interval, bit [5:0] position);
    case (kind)
      KIND_BIN: return $sformatf("bin(transition %0d interval %0d position %0d)", bin, interval, position);
      KIND_LOCK: return $sformatf("lock(choice %0d)", bin);
      KIND_LOSS: return $sformatf("loss(cause %0d)", bin);
      default: return "overflow";
    endcase
  endfunction

  function automatic string lane_event_text(lane_event_t item);
    if (item.any_run)
      return "any";
    return event_text(item.kind, item.bin, item.interval, item.position);
  endfunction

  function automatic bit events_match(lane_event_t expected, event_record_t seen);
    if (expected.kind != seen.kind)
      return 0;
    if (expected.kind == KIND_OVERFLOW)
      return 1;
    if (expected.bin != seen.bin)
      return 0;
    return expected.interval == seen.interval && expected.position == seen.position;
  endfunction

  // prbs sequences

  function automatic int pattern_length(bit prbs31);
    return prbs31 ? 31 : 13;
  endfunction

  // history[k] holds b(n-1-k)
  function automatic bit prbs_feedback(bit prbs31, bit [30:0] history);
    if (prbs31)
      return history[27] ^ history[30];
    return history[0] ^ history[1] ^ history[11] ^ history[12];
  endfunction

  class ed_prbs_generator;
    bit prbs31;
    bit [30:0] history;

    function new(bit prbs31, bit [30:0] seed);
      this.prbs31 = prbs31;
      history = seed;
      if (!prbs31)
        history[30:13] = '0;
      if (prbs31 ? history == 0 : history[12:0] == 0)
        history[0] = 1'b1;
    endfunction

    function bit next_bit();
      bit value = prbs_feedback(prbs31, history);
      history = {history[29:0], value};
      return value;
    endfunction
  endclass

  // bit-serial continuation of a 96-bit word, bit i being b(base + i)
  function automatic pattern_word_t follow_word_serial(bit prbs31, pattern_word_t word);
    bit [30:0] history;
    pattern_word_t next;
    for (int k = 0; k < 31; k++)
      history[k] = word[95 - k];
    for (int i = 0; i < CHECK_BITS; i++) begin
      bit value = prbs_feedback(prbs31, history);
      next[i] = value;
      history = {history[29:0], value};
    end
    return next;
  endfunction

  // x^k modulo the reciprocal polynomial gives b(n + k) from b(n) .. b(n + L - 1)
  function automatic bit [30:0] reciprocal_polynomial(bit prbs31);
    if (prbs31)
      return 31'h0000_0009;
    return 31'h0000_1803;
  endfunction

  function automatic bit [31:0] reduce_remainder(bit [31:0] value, int length, bit [30:0] reduction);
    if (value[length])
      value = (value ^ (32'd1 << length)) ^ {1'b0, reduction};
    return value;
  endfunction

  // row i holds the remainder of x^(L + i): the taps of b(n + L + i) on the last L bits of a word
  class ed_advance_rows;
    static bit [30:0] rows [2][CHECK_BITS];
    static bit built = 0;

    static function void build();
      for (int pattern = 0; pattern < 2; pattern++) begin
        int length = pattern_length(pattern[0]);
        bit [30:0] reduction = reciprocal_polynomial(pattern[0]);
        bit [31:0] remainder = 32'd1;
        for (int k = 0; k < length; k++)
          remainder = reduce_remainder(remainder << 1, length, reduction);
        for (int i = 0; i < CHECK_BITS; i++) begin
          rows[pattern][i] = remainder[30:0];
          remainder = reduce_remainder(remainder << 1, length, reduction);
        end
      end
      built = 1;
    endfunction
  endclass

  function automatic pattern_word_t follow_word(bit prbs31, pattern_word_t word);
    int length = pattern_length(prbs31);
    bit [30:0] state = 0;
    pattern_word_t next;
    if (!ed_advance_rows::built)
      ed_advance_rows::build();
    for (int k = 0; k < length; k++)
      state[k] = word[CHECK_BITS - length + k];
    for (int i = 0; i < CHECK_BITS; i++)
      next[i] = ^(ed_advance_rows::rows[prbs31][i] & state);
    return next;
  endfunction

  // levels and coding

  function automatic bit [1:0] gray_map(bit [1:0] value);
    return {value[1], value[1] ^ value[0]};
  endfunction

  function automatic bit [1:0] pair_to_level(int choice, bit first, bit second);
    bit [1:0] pair = choice[0] ? {second, first} : {first, second};
    return choice[2] ? gray_map(pair) : pair;
  endfunction

  class ed_transmitter;
    int choice;
    bit [1:0] line_level;
    bit constant_mode;
    bit [1:0] constant_level;
    ed_prbs_generator generator;

    function new(bit prbs31, int choice, bit [1:0] start_level, bit [30:0] seed);
      this.choice = choice;
      line_level = start_level;
      constant_mode = 0;
      constant_level = 0;
      generator = new(prbs31, seed);
    endfunction

    // flip inverts pattern bits b(2j) (bit 0) and b(2j+1) (bit 1) before coding
    function bit [1:0] next_level(bit [1:0] flip = 0);
      bit first;
      bit second;
      bit [1:0] coded;
      if (constant_mode)
        return constant_level;
      first = generator.next_bit() ^ flip[0];
      second = generator.next_bit() ^ flip[1];
      coded = pair_to_level(choice, first, second);
      if (choice[1])
        line_level = coded - line_level;
      else
        line_level = coded;
      return line_level;
    endfunction
  endclass

  function automatic pattern_word_t decode_word(int choice, check_word_t levels, bit [1:0] carry);
    pattern_word_t bits;
    bit [1:0] previous = carry;
    for (int j = 0; j < CHECK_SYMBOLS; j++) begin
      bit [1:0] received = levels[2*j +: 2];
      bit [1:0] coded = choice[1] ? received + previous : received;
      bit [1:0] pair = choice[2] ? gray_map(coded) : coded;
      bits[2*j] = choice[0] ? pair[0] : pair[1];
      bits[2*j+1] = choice[0] ? pair[1] : pair[0];
      previous = received;
    end
    return bits;
  endfunction

  function automatic int floor_log2(longint unsigned value);
    int result = 0;
    while (value > 1) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  function automatic int clamp_window_log2(int value);
    if (value < 4)
      return 4;
    if (value > 20)
      return 20;
    return value;
  endfunction

  // lane reference model, fed with line words in the order the core side receives them

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_SEED = 1;
  localparam int PHASE_WINDOW = 2;
  localparam int PHASE_HANDOVER = 3;

  localparam int ACTION_CAUSE = 0;
  localparam int ACTION_SNAPSHOT = 1;
  localparam int ACTION_CLEAR = 2;
  localparam int ACTION_CONFIG = 3;
  localparam int ACTION_DESYNC = 4;
  localparam int ACTION_SNAPSHOT_CLEAR = 5;

  typedef struct {
    int trigger_word;
    int kind;
    int cause;
    int config_value;
  } lane_action_t;

  class ed_lane_model;
    // configuration
    bit enable;
    bit prbs31;
    int window_log2;
    int lock_threshold;
    int unlock_threshold;
    int num_hypotheses;

    // stream position, in symbols of the transmitted stream
    longint origin;
    longint consumed;
    // symbols waiting for a whole check word, symbol k at bits 2k+1:2k
    bit [383:0] gearbox;
    int gearbox_symbols;
    bit [1:0] carry;
    int words;
    bit desynced;

    // a restart begins within 16 core cycles, so the words skipped before the seed are open
    bit restart_open;
    int skip_words;

    // search
    int phase;
    int round;
    int window_count;
    int handover_count;
    int winner;
    int missed_handovers;
    int searches_without_winner;
    pattern_word_t expected[MODEL_HYPOTHESES];
    int unit_errors[MODEL_HYPOTHESES];
    int choice_errors[NUM_CHOICES];
    bit rerun;

    // tracking
    bit locked;
    int choice;
    pattern_word_t track_word;
    bit [1:0] last_expected;
    longint unsigned symbol_index;
    longint previous_error;
    int unlock_count;
    int unlock_errors;
    int unlock_limit;

    counter_set_t live;
    int last_trigger;

    // a snapshot taken while words flow holds the counts at one of the words of its window
    counter_set_t snapshot_options[int][$];
    // stream symbols before each option's words, from its first word to its last
    longint option_first[int][$];
    longint option_last[int][$];
    int snapshot_count;
    int window_numbers[$];
    int window_first[$];
    int window_last[$];
    bit [63:0] transition_bins[64];
    bit [63:0] interval_bins[64];
    lane_event_t events[$];
    lane_action_t actions[$];

    function new();
      num_hypotheses = BUILT_HYPOTHESES;
      reset();
    endfunction

    function ed_lane_model copy();
      ed_lane_model result = new this;
      return result;
    endfunction

    function void reset();
      enable = 0;
      prbs31 = 1;
      window_log2 = 10;
      lock_threshold = 16;
      unlock_threshold = 4096;
      origin = 0;
      consumed = 0;
      gearbox = '0;
      gearbox_symbols = 0;
      carry = 0;
      words = 0;
      desynced = 0;
      restart_open = 0;
      skip_words = 0;
      locked = 0;
      choice = 0;
      phase = PHASE_IDLE;
      missed_handovers = 0;
      searches_without_winner = 0;
      live = '0;
      snapshot_options.delete();
      option_first.delete();
      option_last.delete();
      snapshot_count = 0;
      window_numbers.delete();
      window_first.delete();
      window_last.delete();
      last_trigger = 0;
      clear_histograms();
      events.delete();
      actions.delete();
    endfunction

    function void clear_histograms();
      for (int bin = 0; bin < 64; bin++) begin
        transition_bins[bin] = 0;
        interval_bins[bin] = 0;
      end
    endfunction

    function int window_length();
      return 1 << clamp_window_log2(window_log2);
    endfunction

    function void add_event(bit [1:0] kind, bit [5:0] bin, bit [5:0] interval, bit [5:0] position);
      lane_event_t item;
      item.any_run = 0;
      item.kind = kind;
      item.bin = bin;
      item.interval = interval;
      item.position = position;
      events.push_back(item);
    endfunction

    function void add_any_run();
      lane_event_t item = '0;
      item.any_run = 1;
      if (events.size() == 0 || !events[events.size()-1].any_run)
        events.push_back(item);
    endfunction

    function void restart_search();
      phase = enable ? PHASE_SEED : PHASE_IDLE;
      round = 0;
      window_count = 0;
      handover_count = 0;
      rerun = 0;
      skip_words = 0;
      restart_open = enable;
    endfunction

    // rounds of one search follow each other with no gap; a new search after one without a
    // lock may skip words like a restart after a loss of lock
    function void begin_round_zero();
      phase = PHASE_SEED;
      round = 0;
      window_count = 0;
      handover_count = 0;
      rerun = 0;
      skip_words = 0;
      restart_open = 1;
    endfunction

    function void settle_restart(int skipped);
      restart_open = 0;
      skip_words = skipped;
    endfunction

    function void lose_lock(int cause);
      add_event(KIND_LOSS, cause[5:0], 0, 0);
      locked = 0;
      restart_search();
    endfunction

    // host and line actions

    function void apply_cause(int cause);
      if (locked) begin
        lose_lock(cause);
        return;
      end
      // an overflow while unlocked also restarts the search, as a flush does, so that no lock is taken ahead of
      // the dropped word
      if (cause == CAUSE_OVERFLOW)
        add_event(KIND_OVERFLOW, 0, 0, 0);
      if (cause == CAUSE_RESTART || cause == CAUSE_FLUSH || cause == CAUSE_OVERFLOW)
        restart_search();
    endfunction

    function void write_config(int value);
      bit was_locked = locked;
      enable = value[0];
      prbs31 = value[1];
      window_log2 = (value >> 4) & 31;
      if (was_locked)
        lose_lock(CAUSE_RESTART);
      else
        restart_search();
    endfunction

    function longint position();
      return origin + longint'(words) * CHECK_SYMBOLS;
    endfunction

    function void start_options(int number);
      snapshot_options[number].delete();
      option_first[number].delete();
      option_last[number].delete();
    endfunction

    // counts that stay the same over several words make one option
    function void add_option(int number);
      int size = snapshot_options[number].size();
      if (size > 0 && snapshot_options[number][size-1] == live) begin
        option_last[number][size-1] = position();
        return;
      end
      snapshot_options[number].push_back(live);
      option_first[number].push_back(position());
      option_last[number].push_back(position());
    endfunction

    function void take_snapshot(int number);
      start_options(number);
      add_option(number);
    endfunction

    function int reserve_snapshot();
      return snapshot_count++;
    endfunction

    // the window runs from before word first to before word last
    function void open_snapshot(int first_word, int last_word);
      int number = reserve_snapshot();
      start_options(number);
      if (desynced || last_word <= words) begin
        add_option(number);
        return;
      end
      window_numbers.push_back(number);
      window_first.push_back(first_word);
      window_last.push_back(last_word);
      if (first_word <= words)
        add_option(number);
    endfunction

    function void collect_snapshots(bit closing);
      int index = 0;
      while (index < window_numbers.size()) begin
        int number = window_numbers[index];
        if (closing || window_first[index] <= words)
          add_option(number);
        if (closing || window_last[index] <= words) begin
          window_numbers.delete(index);
          window_first.delete(index);
          window_last.delete(index);
        end
        else
          index++;
      end
    endfunction

    function void clear_counters();
      live = '0;
    endfunction

    function void apply_action(lane_action_t action);
      case (action.kind)
        ACTION_CAUSE: apply_cause(action.cause);
        ACTION_SNAPSHOT: take_snapshot(action.config_value);
        ACTION_CLEAR: clear_counters();
        ACTION_SNAPSHOT_CLEAR: begin
          take_snapshot(action.config_value);
          clear_counters();
        end
        ACTION_CONFIG: write_config(action.config_value);
        ACTION_DESYNC: begin
          collect_snapshots(1);
          desynced = 1;
          add_any_run();
        end
        default: ;
      endcase
    endfunction

    function void schedule(int trigger_word, int kind, int cause, int config_value);
      lane_action_t action;
      action.trigger_word = trigger_word;
      action.kind = kind;
      action.cause = cause;
      action.config_value = config_value;
      if (kind == ACTION_SNAPSHOT || kind == ACTION_SNAPSHOT_CLEAR)
        action.config_value = reserve_snapshot();
      if (trigger_word < last_trigger)
        action.trigger_word = last_trigger;
      last_trigger = action.trigger_word;
      if (desynced || action.trigger_word <= words) begin
        run_actions();
        apply_action(action);
        return;
      end
      actions.push_back(action);
    endfunction

    // the stream restarts after a break; residual symbols of unknown content wait in the gearbox
    function void resync(int residual);
      desynced = 0;
      actions.delete();
      gearbox = '0;
      gearbox_symbols = residual;
      words = 0;
      origin = consumed - residual;
      last_trigger = 0;
    endfunction

    // snapshots already compared with the design need not be kept
    function void forget_snapshots();
      if (window_numbers.size() == 0) begin
        snapshot_options.delete();
        option_first.delete();
        option_last.delete();
      end
    endfunction

    function bit same_state(ed_lane_model other);
      if (locked != other.locked || choice != other.choice || phase != other.phase || round != other.round)
        return 0;
      if (window_count != other.window_count || handover_count != other.handover_count || rerun != other.rerun)
        return 0;
      if (words != other.words || origin != other.origin || desynced != other.desynced || carry != other.carry)
        return 0;
      if (enable != other.enable || prbs31 != other.prbs31 || window_log2 != other.window_log2)
        return 0;
      if (lock_threshold != other.lock_threshold || unlock_threshold != other.unlock_threshold)
        return 0;
      if (gearbox_symbols != other.gearbox_symbols || actions.size() != other.actions.size())
        return 0;
      if (restart_open != other.restart_open || skip_words != other.skip_words)
        return 0;
      if (live != other.live || snapshot_count != other.snapshot_count || events.size() != other.events.size())
        return 0;
      if (window_numbers.size() != other.window_numbers.size())
        return 0;
      foreach (snapshot_options[number]) begin
        if (!other.snapshot_options.exists(number) || snapshot_options[number].size() != other.snapshot_options[number].size())
          return 0;
        for (int k = 0; k < snapshot_options[number].size(); k++)
          if (snapshot_options[number][k] != other.snapshot_options[number][k] ||
              option_first[number][k] != other.option_first[number][k] ||
              option_last[number][k] != other.option_last[number][k])
            return 0;
      end
      foreach (events[i])
        if (events[i] != other.events[i])
          return 0;
      for (int bin = 0; bin < 64; bin++)
        if (transition_bins[bin] != other.transition_bins[bin] || interval_bins[bin] != other.interval_bins[bin])
          return 0;
      if (locked) begin
        if (track_word != other.track_word || last_expected != other.last_expected || symbol_index != other.symbol_index)
          return 0;
        if (previous_error != other.previous_error || unlock_count != other.unlock_count)
          return 0;
        if (unlock_errors != other.unlock_errors || unlock_limit != other.unlock_limit)
          return 0;
      end
      else if (phase != PHASE_IDLE && phase != PHASE_SEED) begin
        for (int unit = 0; unit < num_hypotheses; unit++)
          if (expected[unit] != other.expected[unit] || unit_errors[unit] != other.unit_errors[unit])
            return 0;
      end
      return 1;
    endfunction

    // check words that end at or before the given stream symbol count
    function int words_by(longint symbols);
      if (symbols < origin + CHECK_SYMBOLS)
        return 0;
      return int'((symbols - origin) / CHECK_SYMBOLS);
    endfunction

    function void consume_line_word(line_word_t data);
      if (desynced) begin
        run_actions();
        consumed += LINE_SYMBOLS;
        return;
      end
      gearbox[2*gearbox_symbols +: 2*LINE_SYMBOLS] = data;
      gearbox_symbols += LINE_SYMBOLS;
      consumed += LINE_SYMBOLS;
      process_words();
    endfunction

    // whole check words in the gearbox; stops at an open restart, which the caller settles
    function void process_words();
      while (gearbox_symbols >= CHECK_SYMBOLS && !desynced && !restart_open) begin
        check_word_t levels;
        run_actions();
        if (desynced || restart_open)
          break;
        levels = gearbox[2*CHECK_SYMBOLS-1:0];
        gearbox = gearbox >> (2 * CHECK_SYMBOLS);
        gearbox_symbols -= CHECK_SYMBOLS;
        check_word(levels);
      end
    endfunction

    function void run_actions();
      int index = 0;
      while (index < actions.size()) begin
        if (desynced || actions[index].trigger_word <= words) begin
          lane_action_t action = actions[index];
          actions.delete(index);
          apply_action(action);
        end
        else
          index++;
      end
    endfunction

    // actions due once the stream stops with no whole word left
    function void settle();
      run_actions();
      collect_snapshots(1);
    endfunction

    function void check_word(check_word_t levels);
      if (window_numbers.size() > 0)
        collect_snapshots(0);
      if (enable) begin
        if (locked)
          track(levels);
        else if (skip_words > 0)
          skip_words--;
        else if (phase != PHASE_IDLE)
          search(levels);
      end
      carry = levels[95:94];
      words++;
    endfunction

    function int rounds();
      return (NUM_CHOICES + num_hypotheses - 1) / num_hypotheses;
    endfunction

    function void search(check_word_t levels);
      int window = window_length();
      for (int unit = 0; unit < num_hypotheses; unit++) begin
        int unit_choice = round * num_hypotheses + unit;
        pattern_word_t decoded;
        int errors;
        if (unit_choice >= NUM_CHOICES)
          continue;
        decoded = decode_word(unit_choice, levels, carry);
        if (phase == PHASE_SEED) begin
          expected[unit] = follow_word(prbs31, decoded);
          unit_errors[unit] = 0;
          continue;
        end
        errors = decoded == 0 ? CHECK_BITS : $countones(decoded ^ expected[unit]);
        if (phase == PHASE_HANDOVER && unit_choice == winner && errors == 0) begin
          hand_over(unit_choice, expected[unit], levels[95:94]);
          return;
        end
        if (phase == PHASE_WINDOW)
          unit_errors[unit] = unit_errors[unit] + errors > 65535 ? 65535 : unit_errors[unit] + errors;
        expected[unit] = errors > 4 ? follow_word(prbs31, decoded) : follow_word(prbs31, expected[unit]);
      end

      case (phase)
        PHASE_SEED: begin
          phase = PHASE_WINDOW;
          window_count = 0;
        end
        PHASE_WINDOW: begin
          window_count++;
          if (window_count == window)
            end_round();
        end
        PHASE_HANDOVER: begin
          handover_count++;
          if (handover_count == window) begin
            missed_handovers++;
            begin_round_zero();
          end
        end
        default: ;
      endcase
    endfunction

    function void end_round();
      for (int unit = 0; unit < num_hypotheses; unit++)
        if (round * num_hypotheses + unit < NUM_CHOICES)
          choice_errors[round * num_hypotheses + unit] = unit_errors[unit];
      if (rerun) begin
        phase = PHASE_HANDOVER;
        handover_count = 0;
        return;
      end
      if (round < rounds() - 1) begin
        round++;
        phase = PHASE_SEED;
        return;
      end
      winner = -1;
      for (int c = 0; c < NUM_CHOICES; c++)
        if (choice_errors[c] < lock_threshold && (winner < 0 || choice_errors[c] < choice_errors[winner]))
          winner = c;
      if (winner < 0) begin
        searches_without_winner++;
        begin_round_zero();
        return;
      end
      // the winner's round runs again once the design has decided, so words before its seed may be skipped as
      // after a restart
      if (winner / num_hypotheses != round) begin
        round = winner / num_hypotheses;
        rerun = 1;
        phase = PHASE_SEED;
        window_count = 0;
        skip_words = 0;
        restart_open = 1;
        return;
      end
      phase = PHASE_HANDOVER;
      handover_count = 0;
    endfunction

    function void hand_over(int locked_choice, pattern_word_t word, bit [1:0] level);
      locked = 1;
      choice = locked_choice;
      track_word = follow_word(prbs31, word);
      last_expected = level;
      symbol_index = 0;
      previous_error = -1;
      unlock_count = 0;
      unlock_errors = 0;
      unlock_limit = unlock_threshold;
      phase = PHASE_IDLE;
      add_event(KIND_LOCK, locked_choice[5:0], 0, 0);
    endfunction

    function void track(check_word_t levels);
      bit gray = choice[2];
      bit precode = choice[1];
      bit lsb_first = choice[0];
      bit [1:0] previous = last_expected;
      check_word_t expected_word;
      check_word_t difference;
      int symbol_errors = 0;
      int bit_errors = 0;
      int first = -1;
      int last = -1;
      bit [5:0] transition = 0;
      for (int j = 0; j < CHECK_SYMBOLS; j++) begin
        bit [1:0] pair = lsb_first ? {track_word[2*j+1], track_word[2*j]} : {track_word[2*j], track_word[2*j+1]};
        bit [1:0] coded = gray ? {pair[1], pair[1] ^ pair[0]} : pair;
        bit [1:0] level = precode ? coded - previous : coded;
        expected_word[2*j +: 2] = level;
        previous = level;
      end

      // errored symbols only where the words differ
      difference = expected_word ^ levels;
      if (difference != 0)
        for (int j = 0; j < CHECK_SYMBOLS; j++) begin
          bit [1:0] level = expected_word[2*j +: 2];
          bit [1:0] received = levels[2*j +: 2];
          if (difference[2*j +: 2] == 0)
            continue;
          symbol_errors++;
          bit_errors += $countones(gray ? gray_map(received) ^ gray_map(level) : received ^ level);
          if (first < 0) begin
            first = j;
            transition = {j == 0 ? last_expected : expected_word[2*j-1 -: 2], level, received};
          end
          last = j;
        end

      if (unlock_errors + bit_errors > unlock_limit) begin
        lose_lock(CAUSE_ERRORS);
        return;
      end

      live.bits += CHECK_BITS;
      live.bit_errors += bit_errors;
      live.symbol_errors += symbol_errors;
      unlock_errors += bit_errors;
      unlock_count++;
      if (unlock_count == window_length()) begin
        unlock_count = 0;
        unlock_errors = 0;
        unlock_limit = unlock_threshold;
      end

      if (symbol_errors > 0) begin
        longint unsigned distance = symbol_index + first - previous_error;
        int interval = floor_log2(distance);
        if (interval > 63)
          interval = 63;
        add_event(KIND_BIN, transition, interval[5:0], first[5:0]);
        transition_bins[transition]++;
        interval_bins[interval]++;
        previous_error = symbol_index + last;
      end
      symbol_index += CHECK_SYMBOLS;
      last_expected = expected_word[95:94];
      track_word = follow_word(prbs31, track_word);
    endfunction

  endclass

  // self-test of the model's own pattern arithmetic and coding
  function automatic int model_self_test(int seed);
    int failures = 0;
    int state = seed;
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int trial = 0; trial < 24; trial++) begin
        pattern_word_t word;
        pattern_word_t next;
        ed_prbs_generator generator = new(pattern[0], $urandom(state + trial));
        for (int i = 0; i < CHECK_BITS; i++)
          word[i] = generator.next_bit();
        next = follow_word_serial(pattern[0], word);
        if (follow_word(pattern[0], word) != next)
          failures++;
        for (int i = 0; i < CHECK_BITS; i++)
          if (generator.next_bit() != next[i])
            failures++;
      end
    end
    for (int choice = 0; choice < NUM_CHOICES; choice++) begin
      for (int start = 0; start < 4; start++) begin
        ed_transmitter transmitter = new(1, choice, start[1:0], 31'h2aaa_5555 + choice);
        ed_prbs_generator reference = new(1, 31'h2aaa_5555 + choice);
        check_word_t levels;
        bit [1:0] carry = start[1:0];
        pattern_word_t bits;
        for (int j = 0; j < CHECK_SYMBOLS; j++)
          levels[2*j +: 2] = transmitter.next_level();
        bits = decode_word(choice, levels, carry);
        for (int i = 0; i < CHECK_BITS; i++)
          if (bits[i] != reference.next_bit())
            failures++;
      end
    end
    return failures;
  endfunction

endpackage
