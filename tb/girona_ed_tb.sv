`timescale 1ns/1ps

module girona_ed_tb;
  import ed_model_pkg::*;

  localparam int LANES = 8;
  localparam int LAG_WORDS = 64;
  localparam int MARGIN_WORDS = 16;
  localparam int MAX_CANDIDATES = 1024;
  localparam realtime AHB_HOLD = 0.2;
  localparam int HCLK_HALF_PS = 1250;
  localparam int LINE_PERIOD_PS = 1205;

  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
  localparam bit [15:0] ADDRESS_GLOBAL_COMMAND = 16'h000C;
  localparam bit [15:0] ADDRESS_RING_CONTROL = 16'h0010;
  localparam bit [15:0] ADDRESS_RING_COMMAND = 16'h0014;
  localparam bit [15:0] ADDRESS_RING_STATUS = 16'h0018;
  localparam bit [15:0] ADDRESS_RING_DROPS = 16'h0020;
  localparam bit [15:0] ADDRESS_TIME = 16'h0040;
  localparam bit [15:0] ADDRESS_TIME_HIGH = 16'h0044;
  localparam bit [15:0] OFFSET_CONFIG = 16'h00;
  localparam bit [15:0] OFFSET_LOCK_THRESHOLD = 16'h04;
  localparam bit [15:0] OFFSET_UNLOCK_THRESHOLD = 16'h08;
  localparam bit [15:0] OFFSET_COMMAND = 16'h0C;
  localparam bit [15:0] OFFSET_STATUS = 16'h10;
  localparam bit [15:0] OFFSET_BIT_COUNT = 16'h18;
  localparam bit [15:0] OFFSET_BIT_ERRORS = 16'h20;
  localparam bit [15:0] OFFSET_SYMBOL_ERRORS = 16'h28;
  localparam bit [31:0] ID_VALUE = 32'h4745_4430;
  localparam bit [31:0] CONFIG_RESET = 32'h0A2;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_RESET = 2;
  localparam int AHB_TIMEOUT = 3;

  // a word reaches the checker up to this many core cycles later on one forwarded-clock phase than on
  // another, so snapshots of lanes on clocks of their own are matched to one core cycle within it
  localparam int CYCLE_SLACK = 3;

  localparam int RULE_EVERY = 0;
  localparam int RULE_PAIR = 1;

  // ports

  logic fwd_clk [LANES];
  logic fwd_rst_n [LANES];
  logic [127:0] rx_data [LANES];
  logic rx_valid [LANES];
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic hclk = 0;
  logic hresetn = 0;
  logic hsel = 0;
  logic [15:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 0;
  logic [31:0] hwdata = 0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [63:0] stream_data;
  wire stream_valid;
  logic stream_ready = 0;
  logic scan_clk = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [29:0] scan_in = 0;
  wire [29:0] scan_out;

  assign hready = hreadyout;

  girona_ed dut (
    .fwd_clk_0(fwd_clk[0]), .fwd_rst_n_0(fwd_rst_n[0]), .rx_data_0(rx_data[0]), .rx_valid_0(rx_valid[0]),
    .fwd_clk_1(fwd_clk[1]), .fwd_rst_n_1(fwd_rst_n[1]), .rx_data_1(rx_data[1]), .rx_valid_1(rx_valid[1]),
    .fwd_clk_2(fwd_clk[2]), .fwd_rst_n_2(fwd_rst_n[2]), .rx_data_2(rx_data[2]), .rx_valid_2(rx_valid[2]),
    .fwd_clk_3(fwd_clk[3]), .fwd_rst_n_3(fwd_rst_n[3]), .rx_data_3(rx_data[3]), .rx_valid_3(rx_valid[3]),
    .fwd_clk_4(fwd_clk[4]), .fwd_rst_n_4(fwd_rst_n[4]), .rx_data_4(rx_data[4]), .rx_valid_4(rx_valid[4]),
    .fwd_clk_5(fwd_clk[5]), .fwd_rst_n_5(fwd_rst_n[5]), .rx_data_5(rx_data[5]), .rx_valid_5(rx_valid[5]),
    .fwd_clk_6(fwd_clk[6]), .fwd_rst_n_6(fwd_rst_n[6]), .rx_data_6(rx_data[6]), .rx_valid_6(rx_valid[6]),
    .fwd_clk_7(fwd_clk[7]), .fwd_rst_n_7(fwd_rst_n[7]), .rx_data_7(rx_data[7]), .rx_valid_7(rx_valid[7]),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hready), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .stream_data(stream_data), .stream_valid(stream_valid), .stream_ready(stream_ready),
    .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

`ifdef LANE_HYPOTHESES
  // a build of the bench with lanes of fewer hypothesis units, for the search's rounds
  defparam dut.u_lane_0.NUM_HYPOTHESES = `LANE_HYPOTHESES;
  defparam dut.u_lane_1.NUM_HYPOTHESES = `LANE_HYPOTHESES;
  defparam dut.u_lane_2.NUM_HYPOTHESES = `LANE_HYPOTHESES;
  defparam dut.u_lane_3.NUM_HYPOTHESES = `LANE_HYPOTHESES;
  defparam dut.u_lane_4.NUM_HYPOTHESES = `LANE_HYPOTHESES;
  defparam dut.u_lane_5.NUM_HYPOTHESES = `LANE_HYPOTHESES;
  defparam dut.u_lane_6.NUM_HYPOTHESES = `LANE_HYPOTHESES;
  defparam dut.u_lane_7.NUM_HYPOTHESES = `LANE_HYPOTHESES;
`endif

  // inputs set by the bench procedures reach the pins from module code, so that the
  // simulator re-evaluates the logic behind them
  event pins_changed;
  logic core_rst_n_drive = 0;
  logic hresetn_drive = 0;
  logic fwd_rst_n_drive [LANES];
  logic hsel_drive = 0;
  logic [15:0] haddr_drive = 0;
  logic [1:0] htrans_drive = 0;
  logic hwrite_drive = 0;
  logic [2:0] hsize_drive = 0;
  logic [31:0] hwdata_drive = 0;

  // run state

  string test_name = "";
  int failures = 0;
  int checks = 0;
  int seed = 1;
  realtime watchdog_ns = 40000.0;

  // clocks

  int core_half_ps = 370;
  int fwd_period_ps [LANES];
  bit fwd_stopped [LANES];
  bit fwd_parked [LANES];
  bit keep_clocks = 0;
  longint core_cycles = 0;
  longint hclk_cycles = 0;

  // ahb-lite master

  typedef struct {
    bit [31:0] data;
    int status;
    int wait_states;
    longint start_cycle;
    longint end_cycle;
    longint start_hclk;
    longint end_hclk;
  } ahb_result_t;

  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
  } ahb_step_t;

  event ahb_address_phase;

  // event stream sink

  int ready_percent = 100;
  event_record_t seen_events [LANES][$];
  longint last_stamp [LANES];
  longint stream_last_transfer = 0;
  int stream_records = 0;

  // lane stimulus

  typedef struct {
    longint index;
    bit [1:0] delta;
  } planned_error_t;

  typedef struct {
    int kind;
    longint first_word;
    longint last_word;
    int step;
    int position;
    bit [1:0] delta;
    bit [5:0] target;
    longint fired_word;
  } error_rule_t;

  ed_transmitter transmitter [LANES];
  bit lane_active [LANES];
  bit stop_request [LANES];
  bit driven_valid [LANES];
  line_word_t driven_word [LANES];
  longint gen_symbols [LANES];
  longint gen_origin [LANES];
  bit gen_aligned [LANES];
  bit [1:0] previous_clean [LANES];
  planned_error_t planned_errors [LANES][$];
  planned_error_t planned_flips [LANES][$];
  error_rule_t error_rules [LANES][$];
  line_word_t pending_words [LANES][$];
  longint lane_stop_cycle [LANES];
  bit lane_stopped [LANES];
  bit timeout_applied [LANES];

  // scoreboard

  typedef struct {
    int number;
    counter_set_t seen;
    bit [2:0] high_read;
    longint ready_symbols;
    string command;
  } snapshot_check_t;

  ed_lane_model candidates [LANES][$];
  snapshot_check_t snapshot_checks [LANES][$];
  longint fed_symbols [LANES];
  int snapshot_commands [LANES];
  int lane_config [LANES];
  counter_set_t last_seen [LANES];
  bit [2:0] last_high [LANES];
  // core cycle in which each line word was captured, by its first symbol over LINE_SYMBOLS
  longint capture_cycle [LANES][longint];
  int lock_threshold [LANES];
  int unlock_threshold [LANES];

  // resets and the bridge

  longint time_offset_low = -1000000;
  longint time_offset_high = 1000000;
  int drops_base [LANES];
  int expected_lock [LANES];

  // bench procedures; a class keeps each one a single routine in the simulator

  class testbench;

    function void fail(string message);
      failures++;
      if (failures == 1)
        $display("BENCH FAIL");
      $error("[%0t ps] %s: %s", $time, test_name, message);
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    function void check_value(longint unsigned seen, longint unsigned expected, string what);
      checks++;
      if (seen != expected)
        fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
    endfunction

    function void note(string message);
      $display("[%0t ps] %s: %s", $time, test_name, message);
    endfunction

    task wait_core(int cycles);
      repeat (cycles)
        @(posedge core_clk);
    endtask

    task wait_hclk(int cycles);
      repeat (cycles)
        @(posedge hclk);
    endtask

    task wait_core_until(longint cycle);
      while (core_cycles < cycle)
        @(posedge core_clk);
    endtask

    task ahb_idle();
      hsel_drive = 0;
      htrans_drive = 2'b00;
      hwrite_drive = 0;
      haddr_drive = 16'($urandom);
      hsize_drive = 3'd2;
      -> pins_changed;
    endtask

    task ahb_transfer(bit write, bit [15:0] address, bit [31:0] write_data, bit [2:0] size,
                      output ahb_result_t result, input bit [1:0] transfer_type = 2'b10);
      bit ready;
      bit response;
      bit [31:0] data;
      bit error_first;
      result.data = 0;
      result.status = AHB_OKAY;
      result.wait_states = 0;
      @(posedge hclk);
      #(AHB_HOLD);
      result.start_cycle = core_cycles;
      result.start_hclk = hclk_cycles;
      if (!hresetn) begin
        result.status = AHB_RESET;
        result.end_cycle = core_cycles;
        result.end_hclk = hclk_cycles;
        return;
      end
      hsel_drive = 1;
      htrans_drive = transfer_type;
      hwrite_drive = write;
      haddr_drive = address;
      hsize_drive = size;
      -> pins_changed;
      -> ahb_address_phase;

      // address phase ends on an edge with hready high
      forever begin
        @(negedge hclk);
        ready = hreadyout;
        @(posedge hclk);
        if (!hresetn) begin
          ahb_idle();
          result.status = AHB_RESET;
          result.end_cycle = core_cycles;
          result.end_hclk = hclk_cycles;
          return;
        end
        if (ready)
          break;
        result.wait_states++;
        if (result.wait_states > 400) begin
          fail($sformatf("ahb address phase at 0x%04h never accepted", address));
          result.status = AHB_TIMEOUT;
          ahb_idle();
          return;
        end
      end

      #(AHB_HOLD);
      ahb_idle();
      hwdata_drive = write ? write_data : $urandom;
      -> pins_changed;
      error_first = 0;
      forever begin
        @(negedge hclk);
        ready = hreadyout;
        response = hresp;
        data = hrdata;
        @(posedge hclk);
        if (!hresetn) begin
          result.status = AHB_RESET;
          break;
        end
        if (ready) begin
          if (response && !error_first)
            fail($sformatf("ahb ERROR at 0x%04h without its first cycle", address));
          if (!response && error_first)
            fail($sformatf("ahb OKAY at 0x%04h after the first ERROR cycle", address));
          result.status = response ? AHB_ERROR : AHB_OKAY;
          result.data = data;
          break;
        end
        if (error_first && !response)
          fail($sformatf("ahb ERROR at 0x%04h withdrawn before its second cycle", address));
        error_first = response;
        result.wait_states++;
        if (result.wait_states > 400) begin
          fail($sformatf("ahb transfer at 0x%04h never completed", address));
          result.status = AHB_TIMEOUT;
          break;
        end
      end
      result.end_cycle = core_cycles;
      result.end_hclk = hclk_cycles;
    endtask

    // back-to-back transfers, each address phase on the bus during the data phase before it
    task ahb_pipelined(ahb_step_t steps [$], output ahb_result_t results [$]);
      int accepted = 0;
      int completed = 0;
      int waits = 0;
      results.delete();
      if (steps.size() == 0)
        return;
      @(posedge hclk);
      #(AHB_HOLD);
      hsel_drive = 1;
      htrans_drive = 2'b10;
      hwrite_drive = steps[0].write;
      haddr_drive = steps[0].address;
      hsize_drive = 3'd2;
      -> pins_changed;
      while (completed < steps.size()) begin
        bit ready;
        bit response;
        bit [31:0] data;
        @(negedge hclk);
        ready = hreadyout;
        response = hresp;
        data = hrdata;
        @(posedge hclk);
        if (!ready) begin
          waits++;
          if (waits > 400 * steps.size()) begin
            fail("pipelined transfers never completed");
            ahb_idle();
            return;
          end
          continue;
        end
        if (accepted > completed) begin
          ahb_result_t result;
          result.data = data;
          result.status = response ? AHB_ERROR : AHB_OKAY;
          result.wait_states = 0;
          result.start_cycle = 0;
          result.end_cycle = core_cycles;
          result.start_hclk = 0;
          result.end_hclk = hclk_cycles;
          results.push_back(result);
          completed++;
        end
        if (accepted < steps.size())
          accepted++;
        #(AHB_HOLD);
        if (accepted < steps.size()) begin
          hsel_drive = 1;
          htrans_drive = 2'b10;
          hwrite_drive = steps[accepted].write;
          haddr_drive = steps[accepted].address;
          hsize_drive = 3'd2;
        end
        else
          ahb_idle();
        if (accepted > completed)
          hwdata_drive = steps[accepted-1].write ? steps[accepted-1].data : $urandom;
        -> pins_changed;
      end
    endtask

    task reg_write(bit [15:0] address, bit [31:0] value);
      ahb_result_t result;
      ahb_transfer(1, address, value, 3'd2, result);
      if (result.status != AHB_OKAY)
        fail($sformatf("write of 0x%0h to 0x%04h: response %0d, expected OKAY", value, address, result.status));
    endtask

    task reg_read(bit [15:0] address, output bit [31:0] value);
      ahb_result_t result;
      ahb_transfer(0, address, 0, 3'd2, result);
      if (result.status != AHB_OKAY)
        fail($sformatf("read of 0x%04h: response %0d, expected OKAY", address, result.status));
      value = result.data;
    endtask

    task reg_expect(bit [15:0] address, bit [31:0] expected, string what);
      bit [31:0] value;
      reg_read(address, value);
      check_value(value, expected, $sformatf("%s (0x%04h)", what, address));
    endtask

    function bit [15:0] lane_address(int lane, bit [15:0] offset);
      return 16'h0100 + 16'(lane) * 16'h0040 + offset;
    endfunction

    function bit [15:0] bin_address(int lane, int table_index, int bin);
      return 16'h8000 + 16'(lane) * 16'h0800 + 16'(table_index) * 16'h0400 + 16'(bin) * 16'd8;
    endfunction

    function bit [15:0] ring_address(int entry);
      return 16'h4000 + 16'(entry) * 16'd8;
    endfunction

    function bit [31:0] config_value(bit enable, bit prbs31, int window_log2);
      return {23'd0, 5'(window_log2), 2'd0, prbs31, enable};
    endfunction

    function void take_record(bit [63:0] data);
      event_record_t record = unpack_record(data);
      int lane = record.lane;
      stream_records++;
      stream_last_transfer = core_cycles;
      if (record.kind != KIND_BIN && (record.interval != 0 || record.position != 0))
        fail($sformatf("lane %0d record 0x%016h: interval and position must be 0 outside bin events", lane, data));
      if (record.kind == KIND_BIN && record.position > 47)
        fail($sformatf("lane %0d record 0x%016h: position above 47", lane, data));
      if (longint'(record.stamp) <= last_stamp[lane])
        fail($sformatf("lane %0d record 0x%016h: time stamp %0d not after the lane's previous %0d",
                       lane, data, record.stamp, last_stamp[lane]));
      last_stamp[lane] = record.stamp;
      seen_events[lane].push_back(record);
    endfunction

    function void forget_events();
      for (int lane = 0; lane < LANES; lane++) begin
        seen_events[lane].delete();
        last_stamp[lane] = -1;
      end
    endfunction

    task wait_stream_quiet(int cycles);
      longint limit = core_cycles + 20000;
      while (core_cycles - stream_last_transfer < cycles && core_cycles < limit)
        wait_core(1);
    endtask

    function bit [1:0] inject(int lane, longint index, bit [1:0] clean);
      bit [1:0] level = clean;
      while (planned_errors[lane].size() > 0 && planned_errors[lane][0].index < index)
        void'(planned_errors[lane].pop_front());
      if (planned_errors[lane].size() > 0 && planned_errors[lane][0].index == index) begin
        level = clean + planned_errors[lane][0].delta;
        void'(planned_errors[lane].pop_front());
      end
      if (gen_aligned[lane] && index >= gen_origin[lane]) begin
        longint word = (index - gen_origin[lane]) / CHECK_SYMBOLS;
        int position = int'((index - gen_origin[lane]) % CHECK_SYMBOLS);
        for (int r = 0; r < error_rules[lane].size(); r++) begin
          error_rule_t rule = error_rules[lane][r];
          if (word < rule.first_word || word > rule.last_word || (word - rule.first_word) % rule.step != 0)
            continue;
          if (rule.kind == RULE_EVERY && position == rule.position)
            level = clean + rule.delta;
          if (rule.kind == RULE_PAIR && rule.fired_word != word && position >= 1 &&
              {previous_clean[lane], clean} == rule.target[5:2]) begin
            level = rule.target[1:0];
            error_rules[lane][r].fired_word = word;
          end
        end
      end
      return level;
    endfunction

    function bit [1:0] flip_at(int lane, longint index);
      bit [1:0] flip = 0;
      while (planned_flips[lane].size() > 0 && planned_flips[lane][0].index < index)
        void'(planned_flips[lane].pop_front());
      if (planned_flips[lane].size() > 0 && planned_flips[lane][0].index == index) begin
        flip = planned_flips[lane][0].delta;
        void'(planned_flips[lane].pop_front());
      end
      return flip;
    endfunction

    function line_word_t build_word(int lane);
      line_word_t word;
      for (int k = 0; k < LINE_SYMBOLS; k++) begin
        bit [1:0] clean = transmitter[lane].next_level(flip_at(lane, gen_symbols[lane]));
        word[2*k +: 2] = inject(lane, gen_symbols[lane], clean);
        previous_clean[lane] = clean;
        gen_symbols[lane]++;
      end
      return word;
    endfunction

    function bit at_boundary(int lane);
      if (!gen_aligned[lane])
        return 1;
      return (gen_symbols[lane] - gen_origin[lane]) % CHECK_SYMBOLS == 0;
    endfunction

    task drive_word(int lane);
      if (lane_active[lane] && stop_request[lane] && at_boundary(lane))
        mark_stopped(lane);
      if (lane_active[lane]) begin
        driven_word[lane] = build_word(lane);
        driven_valid[lane] = 1;
      end
      else begin
        driven_valid[lane] = 0;
        driven_word[lane] = {$urandom, $urandom, $urandom, $urandom};
      end
    endtask

    function void capture_edge(int lane);
      if (!driven_valid[lane])
        return;
      capture_cycle[lane][(fed_symbols[lane] + LINE_SYMBOLS * pending_words[lane].size()) / LINE_SYMBOLS] = core_cycles;
      pending_words[lane].push_back(driven_word[lane]);
      while (pending_words[lane].size() > LAG_WORDS)
        feed_one(lane);
    endfunction

    function void mark_stopped(int lane);
      lane_active[lane] = 0;
      if (!lane_stopped[lane]) begin
        lane_stopped[lane] = 1;
        lane_stop_cycle[lane] = core_cycles;
        timeout_applied[lane] = 0;
      end
    endfunction

    task start_lanes(bit [LANES-1:0] lanes);
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane])
          settle_stop(lane);
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane]) begin
          fwd_parked[lane] = 0;
          stop_request[lane] = 0;
          lane_active[lane] = 1;
          lane_stopped[lane] = 0;
        end
    endtask

    task stop_lanes(bit [LANES-1:0] lanes, bit at_word_boundary = 1);
      bit [LANES-1:0] running = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane]) begin
          running[lane] = lane_active[lane] && !fwd_stopped[lane] && !fwd_parked[lane];
          if (at_word_boundary)
            stop_request[lane] = 1;
          else
            mark_stopped(lane);
        end
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane])
          while (lane_active[lane])
            @(posedge fwd_clk[lane]);
      // the last word driven is captured on the next forwarded edge and written into the FIFO on
      // the one after; a few more edges, then an idle lane's clock is parked to save simulation time
      for (int lane = 0; lane < LANES; lane++)
        if (running[lane])
          repeat (4)
            @(posedge fwd_clk[lane]);
      if (!keep_clocks && core_rst_n_drive)
        for (int lane = 0; lane < LANES; lane++)
          if (lanes[lane] && fwd_rst_n_drive[lane])
            fwd_parked[lane] = 1;
    endtask

    function void set_transmitter(int lane, bit prbs31, int choice, bit [1:0] start_level);
      transmitter[lane] = new(prbs31, choice, start_level, 31'($urandom));
    endfunction

    function void set_constant(int lane, bit [1:0] level);
      transmitter[lane].constant_mode = 1;
      transmitter[lane].constant_level = level;
    endfunction

    // planned errors are placed by check word and symbol of the lane's present alignment
    function longint symbol_at(int lane, longint word, int position);
      return gen_origin[lane] + word * CHECK_SYMBOLS + position;
    endfunction

    function void plan_error_at(int lane, longint index, bit [1:0] delta);
      planned_error_t item;
      int place = planned_errors[lane].size();
      if (delta == 0)
        delta = 1;
      item.index = index;
      item.delta = delta;
      while (place > 0 && planned_errors[lane][place-1].index > index)
        place--;
      planned_errors[lane].insert(place, item);
    endfunction

    function void plan_error(int lane, longint word, int position, bit [1:0] delta);
      plan_error_at(lane, symbol_at(lane, word, position), delta);
    endfunction

    function void add_rule(int lane, int kind, longint first_word, longint last_word, int step,
                           int position, bit [1:0] delta, bit [5:0] target);
      error_rule_t rule;
      rule.kind = kind;
      rule.first_word = first_word;
      rule.last_word = last_word;
      rule.step = step < 1 ? 1 : step;
      rule.position = position;
      rule.delta = delta == 0 ? 2'd1 : delta;
      rule.target = target;
      rule.fired_word = -1;
      error_rules[lane].push_back(rule);
    endfunction

    // pattern bits inverted at the transmitter, before coding and precoding, so that the matching
    // hypothesis decodes exactly these bit errors
    function void plan_flip(int lane, longint word, int position, bit [1:0] flip);
      planned_error_t item;
      int place = planned_flips[lane].size();
      item.index = symbol_at(lane, word, position);
      item.delta = flip;
      while (place > 0 && planned_flips[lane][place-1].index > item.index)
        place--;
      planned_flips[lane].insert(place, item);
    endfunction

    function void clear_plans(int lane);
      planned_errors[lane].delete();
      planned_flips[lane].delete();
      error_rules[lane].delete();
    endfunction

    // check words already generated for a lane, in its present alignment
    function longint next_word(int lane);
      return (gen_symbols[lane] - gen_origin[lane] + CHECK_SYMBOLS - 1) / CHECK_SYMBOLS;
    endfunction

    function void reset_scoreboard(int lane);
      ed_lane_model model = new();
      pending_words[lane].delete();
      snapshot_checks[lane].delete();
      model.consumed = gen_symbols[lane];
      model.origin = gen_symbols[lane];
      fed_symbols[lane] = gen_symbols[lane];
      gen_origin[lane] = gen_symbols[lane];
      gen_aligned[lane] = 1;
      candidates[lane].delete();
      candidates[lane].push_back(model);
      snapshot_commands[lane] = 0;
      lane_config[lane] = CONFIG_RESET;
      lock_threshold[lane] = 16;
      unlock_threshold[lane] = 4096;
      clear_plans(lane);
    endfunction

    function void feed_one(int lane);
      line_word_t word = pending_words[lane].pop_front();
      for (int i = 0; i < candidates[lane].size(); i++)
        candidates[lane][i].consume_line_word(word);
      fed_symbols[lane] += LINE_SYMBOLS;
      settle_restarts(lane, 0);
      run_snapshot_checks(lane, 0);
    endfunction

    // a history whose search restarts opens one branch per number of words skipped; with the
    // stream stopped and no whole word waiting, none is skipped
    function void settle_restarts(int lane, bit stopped);
      bit open = 1;
      while (open) begin
        ed_lane_model next [$];
        open = 0;
        for (int i = 0; i < candidates[lane].size(); i++) begin
          ed_lane_model model = candidates[lane][i];
          if (!model.restart_open) begin
            next.push_back(model);
            continue;
          end
          // a lane sending one level never locks, and a broken stream is not followed, whatever is skipped
          if ((stopped && model.gearbox_symbols < CHECK_SYMBOLS) || transmitter[lane].constant_mode || model.desynced) begin
            model.settle_restart(0);
            next.push_back(model);
            continue;
          end
          for (int skipped = 0; skipped <= 16; skipped++) begin
            ed_lane_model branch = skipped == 16 ? model : model.copy();
            branch.settle_restart(skipped);
            branch.process_words();
            if (branch.restart_open)
              open = 1;
            next.push_back(branch);
          end
        end
        if (next.size() > MAX_CANDIDATES) begin
          fail($sformatf("lane %0d: %0d model histories open, more than the bench follows", lane, next.size()));
          next = next[0:MAX_CANDIDATES-1];
        end
        candidates[lane] = next;
      end
    endfunction

    // bring every model of the lane up to the words the design has had
    function void drain_models(int lane);
      while (pending_words[lane].size() > 0)
        feed_one(lane);
      for (int i = 0; i < candidates[lane].size(); i++)
        candidates[lane][i].settle();
      settle_restarts(lane, 1);
      run_snapshot_checks(lane, 1);
    endfunction

    function void keep_matching(int lane, ed_lane_model kept [$], string what, string reason);
      checks++;
      if (kept.size() > 0) begin
        candidates[lane] = kept;
        return;
      end
      fail($sformatf("lane %0d %s: %s", lane, what, reason));
      // go on against the first history alone, so that one fault is reported once
      kept.push_back(candidates[lane][0]);
      candidates[lane] = kept;
    endfunction

    function void merge_candidates(int lane);
      ed_lane_model kept [$];
      if (snapshot_checks[lane].size() == 0)
        for (int i = 0; i < candidates[lane].size(); i++)
          candidates[lane][i].forget_snapshots();
      for (int i = 0; i < candidates[lane].size(); i++) begin
        bit duplicate = 0;
        foreach (kept[k])
          if (kept[k].same_state(candidates[lane][i])) begin
            duplicate = 1;
            break;
          end
        if (!duplicate)
          kept.push_back(candidates[lane][i]);
      end
      candidates[lane] = kept;
    endfunction

    // an action reaches the lane between two check words within a window of the stream
    function void register_action(int lane, int kind, int cause, int value,
                                  longint symbols_first, longint symbols_last, bit then_desync);
      ed_lane_model next [$];
      for (int i = 0; i < candidates[lane].size(); i++) begin
        ed_lane_model model = candidates[lane][i];
        int first;
        int last;
        if (model.desynced) begin
          if (kind == ACTION_SNAPSHOT)
            model.open_snapshot(model.words, model.words);
          else
            model.schedule(model.words, kind, cause, value);
          next.push_back(model);
          continue;
        end
        first = model.words_by(symbols_first);
        last = model.words_by(symbols_last);
        if (kind == ACTION_SNAPSHOT) begin
          // a snapshot commanded after an earlier action lands after it in every history
          if (first < model.last_trigger)
            first = model.last_trigger;
          if (last < first)
            last = first;
          model.open_snapshot(first < model.words ? model.words : first, last);
          next.push_back(model);
          continue;
        end
        if (first < model.words) begin
          fail($sformatf("lane %0d: the model passed word %0d before an action was known", lane, first));
          first = model.words;
        end
        if (first < model.last_trigger)
          first = model.last_trigger;
        if (last < first)
          last = first;
        for (int word = first; word <= last; word++) begin
          ed_lane_model branch = word == last ? model : model.copy();
          branch.schedule(word, kind, cause, value);
          if (then_desync)
            branch.schedule(word, ACTION_DESYNC, 0, 0);
          next.push_back(branch);
        end
      end
      if (next.size() > MAX_CANDIDATES) begin
        fail($sformatf("lane %0d: %0d model histories open, more than the bench follows", lane, next.size()));
        next = next[0:MAX_CANDIDATES-1];
      end
      candidates[lane] = next;
    endfunction

    // a stopped lane that was locked times out 256 cycles after its last check word; host actions
    // land either well before that or after the model has taken the timeout
    task settle_stop(int lane);
      if (!lane_stopped[lane] || timeout_applied[lane])
        return;
      if (core_cycles + 80 < lane_stop_cycle[lane] + 200)
        return;
      wait_core_until(lane_stop_cycle[lane] + 340);
      drain_models(lane);
      register_action(lane, ACTION_CAUSE, CAUSE_TIMEOUT, 0, fed_symbols[lane], fed_symbols[lane], 0);
      settle_restarts(lane, 1);
      timeout_applied[lane] = 1;
    endtask

    // an action taken while the lane's stream is stopped and drained lands between known words
    task exact_action(int lane, int kind, int cause, int value);
      drain_models(lane);
      register_action(lane, kind, cause, value, fed_symbols[lane], fed_symbols[lane], 0);
      settle_restarts(lane, 1);
      // the search restarts within 16 core cycles; no word may reach the lane before
      if (kind == ACTION_CAUSE || kind == ACTION_CONFIG)
        wait_core(20);
    endtask

    // at the line rate the input FIFO holds a word or two; a faster forwarded clock fills it
    function void windowed_action(int lane, int kind, int cause, int value,
                                  longint symbols_first, longint symbols_last, bit then_desync);
      int margin = fwd_period_ps[lane] < 1100 ? MARGIN_WORDS : 6;
      register_action(lane, kind, cause, value,
                      symbols_first - margin * LINE_SYMBOLS, symbols_last + 2 * LINE_SYMBOLS, then_desync);
    endfunction

    function void run_snapshot_checks(int lane, bit all);
      while (snapshot_checks[lane].size() > 0 && (all || fed_symbols[lane] > snapshot_checks[lane][0].ready_symbols)) begin
        snapshot_check_t item = snapshot_checks[lane].pop_front();
        ed_lane_model kept [$];
        string reason = "";
        for (int i = 0; i < candidates[lane].size(); i++) begin
          ed_lane_model model = candidates[lane][i];
          string mismatch = "";
          if (!model.snapshot_options.exists(item.number) || model.snapshot_options[item.number].size() == 0) begin
            if (reason == "")
              reason = $sformatf("snapshot %0d was never taken by the model", item.number);
            continue;
          end
          for (int k = 0; k < model.snapshot_options[item.number].size(); k++) begin
            mismatch = counter_mismatch(model.snapshot_options[item.number][k], item.seen, item.high_read);
            if (mismatch == "")
              break;
          end
          if (mismatch == "")
            kept.push_back(model);
          else if (reason == "")
            reason = mismatch;
        end
        keep_matching(lane, kept, $sformatf("%ssnapshot %0d", item.command, item.number), reason);
      end
    endfunction

    function string counter_mismatch(counter_set_t expected, counter_set_t seen, bit [2:0] high_read);
      bit [63:0] mask [3];
      for (int k = 0; k < 3; k++)
        mask[k] = high_read[k] ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
      if ((expected.bits & mask[0]) != (seen.bits & mask[0]) ||
          (expected.bit_errors & mask[1]) != (seen.bit_errors & mask[1]) ||
          (expected.symbol_errors & mask[2]) != (seen.symbol_errors & mask[2]))
        return $sformatf("bits/bit errors/symbol errors expected %0d/%0d/%0d, seen %0d/%0d/%0d",
                         expected.bits & mask[0], expected.bit_errors & mask[1], expected.symbol_errors & mask[2],
                         seen.bits & mask[0], seen.bit_errors & mask[1], seen.symbol_errors & mask[2]);
      return "";
    endfunction

    // host commands to a lane

    task lane_command(int lane, bit [3:0] bits, bit exact);
      ahb_result_t result;
      longint symbols_first;
      if (exact)
        settle_stop(lane);
      symbols_first = gen_symbols[lane];
      ahb_transfer(1, lane_address(lane, OFFSET_COMMAND), {28'd0, bits}, 3'd2, result);
      if (result.status != AHB_OKAY)
        fail($sformatf("lane %0d command 0x%0h: response %0d", lane, bits, result.status));
      wait_core(8);
      // snapshot first, then clear, then the restart
      if (bits[0] && bits[1]) begin
        if (exact)
          exact_action(lane, ACTION_SNAPSHOT_CLEAR, 0, 0);
        else
          windowed_action(lane, ACTION_SNAPSHOT_CLEAR, 0, 0, symbols_first, gen_symbols[lane], 0);
        snapshot_commands[lane]++;
      end
      else if (bits[0]) begin
        if (exact)
          exact_action(lane, ACTION_SNAPSHOT, 0, 0);
        else
          windowed_action(lane, ACTION_SNAPSHOT, 0, 0, symbols_first, gen_symbols[lane], 0);
        snapshot_commands[lane]++;
      end
      else if (bits[1]) begin
        if (exact)
          exact_action(lane, ACTION_CLEAR, 0, 0);
        else
          windowed_action(lane, ACTION_CLEAR, 0, 0, symbols_first, gen_symbols[lane], 0);
      end
      if (bits[2])
        for (int i = 0; i < candidates[lane].size(); i++)
          candidates[lane][i].clear_histograms();
      if (bits[3]) begin
        if (exact)
          exact_action(lane, ACTION_CAUSE, CAUSE_RESTART, 0);
        else
          windowed_action(lane, ACTION_CAUSE, CAUSE_RESTART, 0, symbols_first, gen_symbols[lane], 0);
      end
    endtask

    task write_config(int lane, bit [31:0] value, bit exact);
      ahb_result_t result;
      longint symbols_first;
      if (exact)
        settle_stop(lane);
      symbols_first = gen_symbols[lane];
      ahb_transfer(1, lane_address(lane, OFFSET_CONFIG), value, 3'd2, result);
      if (result.status != AHB_OKAY)
        fail($sformatf("lane %0d config 0x%0h: response %0d", lane, value, result.status));
      lane_config[lane] = value;
      wait_core(8);
      if (exact)
        exact_action(lane, ACTION_CONFIG, 0, value);
      else
        windowed_action(lane, ACTION_CONFIG, 0, value, symbols_first, gen_symbols[lane], 0);
    endtask

    // thresholds are written only while the lane is stopped, or checked for no effect on lock
    task write_thresholds(int lane, int lock_value, int unlock_value);
      if (lock_value != lock_threshold[lane])
        reg_write(lane_address(lane, OFFSET_LOCK_THRESHOLD), lock_value);
      if (unlock_value != unlock_threshold[lane])
        reg_write(lane_address(lane, OFFSET_UNLOCK_THRESHOLD), unlock_value);
      lock_threshold[lane] = lock_value;
      unlock_threshold[lane] = unlock_value;
      for (int i = 0; i < candidates[lane].size(); i++) begin
        candidates[lane][i].lock_threshold = lock_value;
        candidates[lane][i].unlock_threshold = unlock_value;
      end
    endtask

    // snapshot and read the three counters; high words only where asked
    task read_counts(int lane, bit exact, bit [2:0] high_read, bit [3:0] command = 4'b0001);
      counter_set_t seen;
      lane_command(lane, command, exact);
      read_snapshot(lane, exact, high_read, seen);
    endtask

    // the snapshot registers of the last snapshot command, checked against the model's histories
    task read_snapshot(int lane, bit exact, bit [2:0] high_read, output counter_set_t seen, input string command = "");
      snapshot_check_t item;
      bit [31:0] low;
      bit [31:0] high;
      bit [15:0] offsets [3];
      bit [63:0] values [3];
      offsets[0] = OFFSET_BIT_COUNT;
      offsets[1] = OFFSET_BIT_ERRORS;
      offsets[2] = OFFSET_SYMBOL_ERRORS;
      for (int k = 0; k < 3; k++) begin
        reg_read(lane_address(lane, offsets[k]), low);
        high = 0;
        if (high_read[k])
          reg_read(lane_address(lane, offsets[k] + 16'd4), high);
        values[k] = {high, low};
      end
      item.number = snapshot_commands[lane] - 1;
      item.seen.bits = values[0];
      item.seen.bit_errors = values[1];
      item.seen.symbol_errors = values[2];
      item.high_read = high_read;
      item.command = command == "" ? "" : {command, " "};
      last_seen[lane] = item.seen;
      last_high[lane] = high_read;
      item.ready_symbols = gen_symbols[lane] + 2 * LINE_SYMBOLS;
      snapshot_checks[lane].push_back(item);
      seen = item.seen;
      if (exact)
        run_snapshot_checks(lane, 1);
    endtask

    // observations at a drained stop

    function string status_mismatch(ed_lane_model model, bit [31:0] value);
      if (value[0] != model.locked)
        return $sformatf("LANE_STATUS 0x%0h: locked expected %0d", value, model.locked);
      if (model.locked && value[6:4] != model.choice[2:0])
        return $sformatf("LANE_STATUS 0x%0h: choice expected %0d", value, model.choice);
      return "";
    endfunction

    function void observe_status(int lane, bit [31:0] value, bit choice_field);
      ed_lane_model kept [$];
      string reason = "";
      if (!choice_field)
        value[6:4] = 0;
      for (int i = 0; i < candidates[lane].size(); i++) begin
        ed_lane_model model = candidates[lane][i];
        string mismatch;
        if (model.desynced) begin
          kept.push_back(model);
          continue;
        end
        mismatch = choice_field ? status_mismatch(model, value) :
                   (value[0] != model.locked ? $sformatf("locked bit %0d, expected %0d", value[0], model.locked) : "");
        if (mismatch == "")
          kept.push_back(model);
        else if (reason == "")
          reason = mismatch;
      end
      keep_matching(lane, kept, "status", reason);
    endfunction

    function string events_mismatch(ed_lane_model model, int lane, int drops);
      lane_event_t expected [$] = model.events;
      int first_run;
      int segment_start;
      int position;
      bit has_run = 0;
      foreach (expected[i])
        if (expected[i].any_run)
          has_run = 1;
      if (drops > 0)
        return subsequence_mismatch(expected, seen_events[lane], drops);
      if (!has_run) begin
        for (int i = 0; i < expected.size() || i < seen_events[lane].size(); i++) begin
          if (i >= expected.size())
            return $sformatf("event %0d: expected none, seen %s", i,
                             event_text(seen_events[lane][i].kind, seen_events[lane][i].bin,
                                        seen_events[lane][i].interval, seen_events[lane][i].position));
          if (i >= seen_events[lane].size())
            return $sformatf("event %0d: expected %s, seen none", i, lane_event_text(expected[i]));
          if (!events_match(expected[i], seen_events[lane][i]))
            return $sformatf("event %0d (stamp %0d): expected %s, seen %s", i, seen_events[lane][i].stamp,
                             lane_event_text(expected[i]),
                             event_text(seen_events[lane][i].kind, seen_events[lane][i].bin,
                                        seen_events[lane][i].interval, seen_events[lane][i].position));
        end
        return "";
      end
      // segments between runs: the first is anchored at the start, the last at the end
      position = 0;
      segment_start = 0;
      first_run = 1;
      for (int i = 0; i <= expected.size(); i++) begin
        if (i < expected.size() && !expected[i].any_run)
          continue;
        if (first_run) begin
          for (int k = segment_start; k < i; k++) begin
            if (k >= seen_events[lane].size() || !events_match(expected[k], seen_events[lane][k]))
              return $sformatf("event %0d: expected %s before a break in the stream", k, lane_event_text(expected[k]));
          end
          position = i - segment_start;
          first_run = 0;
        end
        else if (i == expected.size()) begin
          int length = i - segment_start;
          int start = seen_events[lane].size() - length;
          if (start < position)
            return $sformatf("%0d events expected after the last break, %0d seen", length, seen_events[lane].size() - position);
          for (int k = 0; k < length; k++)
            if (!events_match(expected[segment_start + k], seen_events[lane][start + k]))
              return $sformatf("event %0d after the last break: expected %s, seen %s", k,
                               lane_event_text(expected[segment_start + k]),
                               event_text(seen_events[lane][start + k].kind, seen_events[lane][start + k].bin,
                                          seen_events[lane][start + k].interval, seen_events[lane][start + k].position));
        end
        else begin
          int length = i - segment_start;
          bit found = 0;
          for (int start = position; start + length <= seen_events[lane].size(); start++) begin
            bit same = 1;
            for (int k = 0; k < length && same; k++)
              same = events_match(expected[segment_start + k], seen_events[lane][start + k]);
            if (same) begin
              found = 1;
              position = start + length;
              break;
            end
          end
          if (!found)
            return $sformatf("events %0d to %0d between breaks not seen", segment_start, i - 1);
        end
        segment_start = i + 1;
      end
      return "";
    endfunction

    function string subsequence_mismatch(lane_event_t expected [$], event_record_t seen [$], int drops);
      int position = 0;
      if (expected.size() - seen.size() != drops)
        return $sformatf("%0d events expected, %0d seen and %0d dropped", expected.size(), seen.size(), drops);
      foreach (seen[k]) begin
        while (position < expected.size() && !events_match(expected[position], seen[k]))
          position++;
        if (position == expected.size())
          return $sformatf("seen event %0d (%s) is not in the expected order", k,
                           event_text(seen[k].kind, seen[k].bin, seen[k].interval, seen[k].position));
        position++;
      end
      return "";
    endfunction

    function void observe_events(int lane, int drops);
      ed_lane_model kept [$];
      string reason = "";
      for (int i = 0; i < candidates[lane].size(); i++) begin
        string mismatch = events_mismatch(candidates[lane][i], lane, drops);
        if (mismatch == "")
          kept.push_back(candidates[lane][i]);
        else if (reason == "")
          reason = mismatch;
      end
      if (kept.size() == 0)
        list_events(lane, candidates[lane][0]);
      keep_matching(lane, kept, "events", reason);
    endfunction

    // both event lists of a lane, for the log of a failed comparison
    function void list_events(int lane, ed_lane_model model);
      int count = model.events.size() > seen_events[lane].size() ? model.events.size() : seen_events[lane].size();
      for (int k = 0; k < count; k++) begin
        string expected = k < model.events.size() ? lane_event_text(model.events[k]) : "-";
        string seen = k < seen_events[lane].size() ?
                      $sformatf("%s at %0d", event_text(seen_events[lane][k].kind, seen_events[lane][k].bin,
                                                       seen_events[lane][k].interval, seen_events[lane][k].position),
                                seen_events[lane][k].stamp) : "-";
        $display("  lane %0d event %0d: expected %s, seen %s", lane, k, expected, seen);
      end
    endfunction

    function void observe_bin(int lane, int table_index, int bin, bit [63:0] value, bit high_read);
      ed_lane_model kept [$];
      string reason = "";
      bit [63:0] mask = high_read ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
      for (int i = 0; i < candidates[lane].size(); i++) begin
        ed_lane_model model = candidates[lane][i];
        bit [63:0] expected = table_index == 0 ? model.transition_bins[bin] : model.interval_bins[bin];
        if ((expected & mask) == (value & mask))
          kept.push_back(model);
        else if (reason == "")
          reason = $sformatf("expected %0d, seen %0d", expected & mask, value & mask);
      end
      keep_matching(lane, kept, $sformatf("%s bin %0d", table_index == 0 ? "transition" : "interval", bin), reason);
    endfunction

    task read_bin(int lane, int table_index, int bin, bit high_read, output bit [63:0] value);
      bit [31:0] low;
      bit [31:0] high = 0;
      reg_read(bin_address(lane, table_index, bin), low);
      if (high_read)
        reg_read(bin_address(lane, table_index, bin) + 16'd4, high);
      value = {high, low};
    endtask

    // every bin that a history has hit, and a few that none has
    task check_histograms(int lane, int high_words);
      bit [63:0] value;
      int high_left = high_words;
      for (int table_index = 0; table_index < 2; table_index++)
        for (int bin = 0; bin < 64; bin++) begin
          bit wanted = bin == 63 || bin == (lane * 7 + table_index * 13) % 64;
          for (int i = 0; i < candidates[lane].size(); i++) begin
            bit [63:0] count = table_index == 0 ? candidates[lane][i].transition_bins[bin] :
                               candidates[lane][i].interval_bins[bin];
            if (count != 0)
              wanted = 1;
          end
          if (!wanted)
            continue;
          read_bin(lane, table_index, bin, high_left > 0, value);
          observe_bin(lane, table_index, bin, value, high_left > 0);
          if (high_left > 0)
            high_left--;
        end
    endtask

    task check_status(int lane, bit choice_field);
      bit [31:0] value;
      reg_read(lane_address(lane, OFFSET_STATUS), value);
      observe_status(lane, value, choice_field);
    endtask

    task check_drops(int lane, int expected);
      bit [31:0] value;
      reg_read(ADDRESS_RING_DROPS + 16'(4 * lane), value);
      check_value(value, expected, $sformatf("lane %0d RING_DROPS", lane));
    endtask

    function void report_candidates(int lane, string where);
      if (candidates[lane].size() > 1)
        note($sformatf("lane %0d: %0d histories still fit at %s", lane, candidates[lane].size(), where));
    endfunction

    // stop the lanes at a check-word boundary and compare everything with the model;
    // locked lanes time out while the host reads, which the model follows
    task checkpoint(bit [LANES-1:0] lanes, bit status_reads, int bin_reads, string where);
      stop_lanes(lanes);
      wait_core(48);
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane])
          drain_models(lane);
      if (status_reads)
        for (int lane = 0; lane < LANES; lane++)
          if (lanes[lane] && (timeout_applied[lane] || core_cycles < lane_stop_cycle[lane] + 200))
            check_status(lane, 1);
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane])
          read_counts(lane, 1, 3'b000);
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane]) begin
          wait_core_until(lane_stop_cycle[lane] + 200);
          settle_stop(lane);
        end
      wait_stream_quiet(40);
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane]) begin
          bit [31:0] drops;
          reg_read(ADDRESS_RING_DROPS + 16'(4 * lane), drops);
          observe_events(lane, drops - drops_base[lane]);
          if (bin_reads >= 0)
            check_histograms(lane, bin_reads);
          merge_candidates(lane);
          report_candidates(lane, where);
        end
    endtask


    // set a lane's pattern and coding and restart it on a stopped, drained stream
    task start_lane(int lane, bit prbs31, int choice, bit [1:0] start_level, int window_log2,
                    int lock_value = 16, int unlock_value = 4096);
      check(!lane_active[lane], $sformatf("lane %0d restarted while its stream runs", lane));
      set_transmitter(lane, prbs31, choice, start_level);
      write_thresholds(lane, lock_value, unlock_value);
      write_config(lane, config_value(1, prbs31, window_log2), 1);
      expected_lock[lane] = candidates[lane][0].words + candidates[lane][0].window_length() + 1;
    endtask

    // the word a clean stream locks on after the lane's last restart
    function int lock_word(int lane);
      return expected_lock[lane];
    endfunction

    task wait_bridge(string where);
      ahb_result_t result;
      for (int attempt = 0; attempt < 40; attempt++) begin
        ahb_transfer(0, ADDRESS_ID, 0, 3'd2, result);
        if (result.status == AHB_OKAY) begin
          check_value(result.data, ID_VALUE, $sformatf("ID at the first OKAY after %s", where));
          return;
        end
        if (result.status != AHB_ERROR) begin
          fail($sformatf("read of ID after %s: response %0d", where, result.status));
          return;
        end
      end
      fail($sformatf("no transfer served within 40 attempts after %s", where));
    endtask

    // the design's time stamp of bench cycle c lies in [c + low, c + high]
    task calibrate_time();
      ahb_result_t result;
      time_offset_low = -1000000;
      time_offset_high = 1000000;
      repeat (3) begin
        longint low;
        longint high;
        ahb_transfer(0, ADDRESS_TIME, 0, 3'd2, result);
        if (result.status != AHB_OKAY) begin
          fail("read of TIME failed");
          return;
        end
        low = longint'(result.data) - result.end_cycle;
        high = longint'(result.data) - result.start_cycle;
        if (low > time_offset_low)
          time_offset_low = low;
        if (high < time_offset_high)
          time_offset_high = high;
      end
      check(time_offset_low <= time_offset_high, "TIME does not advance with the core clock");
    endtask

    task reset_bench_state();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_active[lane] = 0;
        stop_request[lane] = 0;
        lane_stopped[lane] = 1;
        timeout_applied[lane] = 1;
      end
      wait_core(4);
      for (int lane = 0; lane < LANES; lane++) begin
        reset_scoreboard(lane);
        drops_base[lane] = 0;
      end
      forget_events();
    endtask

    // every reset from time 0 with every clock running
    task power_on(bit minimum);
      core_rst_n_drive = 0;
      hresetn_drive = 0;
      for (int lane = 0; lane < LANES; lane++)
        fwd_rst_n_drive[lane] = 0;
      -> pins_changed;
      if (minimum) begin
        #20.0;
        for (int lane = 0; lane < LANES; lane++)
          fwd_rst_n_drive[lane] = 1;
        -> pins_changed;
        #20.0;
        core_rst_n_drive = 1;
        hresetn_drive = 1;
        -> pins_changed;
      end
      else begin
        #45.0;
        for (int lane = 0; lane < LANES; lane++)
          fwd_rst_n_drive[lane] = 1;
        -> pins_changed;
        #15.0;
        core_rst_n_drive = 1;
        -> pins_changed;
        #2.3;
        hresetn_drive = 1;
        -> pins_changed;
      end
      wait_bridge("power-on reset");
      reset_bench_state();
      for (int lane = 0; lane < LANES; lane++)
        fwd_parked[lane] = !keep_clocks;
      calibrate_time();
    endtask

    task check_reset_values(string where);
      bit [31:0] value;
      reg_expect(ADDRESS_ID, ID_VALUE, {where, ": ID"});
      reg_expect(ADDRESS_CONTROL, 0, {where, ": CONTROL"});
      reg_expect(ADDRESS_STATUS, 0, {where, ": STATUS"});
      reg_expect(ADDRESS_RING_CONTROL, 0, {where, ": RING_CONTROL"});
      reg_expect(ADDRESS_RING_STATUS, 0, {where, ": RING_STATUS"});
      for (int lane = 0; lane < LANES; lane += 3) begin
        reg_expect(ADDRESS_RING_DROPS + 16'(4 * lane), 0, $sformatf("%s: RING_DROPS_%0d", where, lane));
        reg_expect(lane_address(lane, OFFSET_CONFIG), CONFIG_RESET, $sformatf("%s: lane %0d LANE_CONFIG", where, lane));
        reg_expect(lane_address(lane, OFFSET_LOCK_THRESHOLD), 16, $sformatf("%s: lane %0d LOCK_THRESHOLD", where, lane));
        reg_expect(lane_address(lane, OFFSET_UNLOCK_THRESHOLD), 4096,
                   $sformatf("%s: lane %0d UNLOCK_THRESHOLD", where, lane));
        reg_expect(lane_address(lane, OFFSET_STATUS), 0, $sformatf("%s: lane %0d LANE_STATUS", where, lane));
        reg_expect(lane_address(lane, OFFSET_BIT_COUNT), 0, $sformatf("%s: lane %0d BIT_COUNT", where, lane));
        reg_expect(lane_address(lane, OFFSET_SYMBOL_ERRORS + 16'd4), 0,
                   $sformatf("%s: lane %0d SYMBOL_ERRORS high", where, lane));
        read_bin(lane, lane % 2, (lane * 11) % 64, 1, value);
        check_value(value, 0, $sformatf("%s: lane %0d histogram bin", where, lane));
      end
      reg_read(ADDRESS_TIME, value);
      check(value < 2000, $sformatf("%s: TIME %0d soon after reset", where, value));
      reg_expect(ADDRESS_TIME_HIGH, 0, {where, ": TIME_HIGH"});
    endtask

    // error plans

    function void plan_scattered_errors(int lane, longint first_word, longint last_word, int spacing);
      longint word = first_word + $urandom_range(spacing / 2);
      while (word < last_word) begin
        int position = $urandom_range(47);
        bit [1:0] delta = 2'($urandom_range(1, 3));
        case ($urandom_range(5))
          0, 1: plan_error(lane, word, position, delta);
          2: begin
            int length = $urandom_range(2, 4);
            for (int k = 0; k < length; k++)
              plan_error_at(lane, symbol_at(lane, word, position) + k, 2'($urandom_range(1, 3)));
          end
          3: begin
            plan_error(lane, word, 47, delta);
            plan_error(lane, word + 1, 0, 2'($urandom_range(1, 3)));
          end
          4: begin
            plan_error(lane, word, position, delta);
            plan_error(lane, word + 1, $urandom_range(47), 2'($urandom_range(1, 3)));
          end
          default: begin
            plan_error(lane, word, position % 24, delta);
            plan_error(lane, word, 24 + $urandom_range(23), 2'($urandom_range(1, 3)));
          end
        endcase
        word += spacing / 2 + $urandom_range(spacing);
      end
    endfunction

    // runs of twelve hits on one bin at word steps of 1 to 4; at the line rate a lane checks about 0.82
    // words a core cycle, so the steps give hits 1 to 5 cycles apart, while the earlier one is in flight
    function void plan_bin_runs(int lane, int kind, longint first_word, int position, bit [1:0] delta,
                                bit [5:0] target);
      longint word = first_word;
      for (int step = 1; step <= 4; step++) begin
        add_rule(lane, kind, word, word + 11 * step, step, position, delta, target);
        word += 12 * step + 16;
      end
    endfunction

    // spacings in core cycles, from the records' time stamps, of a lane's hits on one bin at most 5 cycles
    // after the bin's previous hit
    function bit [5:0] bin_spacings(int lane, int table_index);
      longint last [64];
      bit [5:0] seen = 0;
      foreach (last[bin])
        last[bin] = -1000;
      foreach (seen_events[lane][k]) begin
        event_record_t record = seen_events[lane][k];
        int bin = table_index == 0 ? record.bin : record.interval;
        longint spacing = longint'(record.stamp) - last[bin];
        if (record.kind != KIND_BIN)
          continue;
        if (spacing <= 5)
          seen[spacing] = 1;
        last[bin] = record.stamp;
      end
      return seen;
    endfunction


    // global commands

    // LANE_COMMAND (snapshot and clear bits) and GLOBAL_COMMAND writes with no pause between them; each lane
    // takes a write's actions within that write's window, registered before the next write starts
    task command_sequence(ahb_step_t steps [$]);
      foreach (steps[k]) begin
        ahb_result_t result;
        longint symbols_first [LANES];
        bit [LANES-1:0] lanes;
        bit [1:0] bits;
        for (int lane = 0; lane < LANES; lane++)
          symbols_first[lane] = gen_symbols[lane];
        ahb_transfer(1, steps[k].address, steps[k].data, 3'd2, result);
        if (result.status != AHB_OKAY)
          fail($sformatf("command 0x%0h to 0x%04h: response %0d", steps[k].data, steps[k].address, result.status));
        if (steps[k].address == ADDRESS_GLOBAL_COMMAND) begin
          lanes = steps[k].data[7:0];
          bits = steps[k].data[9:8];
        end
        else begin
          lanes = 1 << ((steps[k].address - 16'h0100) / 16'h0040);
          bits = steps[k].data[1:0];
        end
        for (int lane = 0; lane < LANES; lane++) begin
          // the words of 8 more core cycles, as lane_command waits
          longint symbols_last = gen_symbols[lane] + LINE_SYMBOLS * (16 * core_half_ps / fwd_period_ps[lane] + 1);
          if (!lanes[lane] || bits == 0)
            continue;
          windowed_action(lane, bits == 2'b11 ? ACTION_SNAPSHOT_CLEAR : bits[0] ? ACTION_SNAPSHOT : ACTION_CLEAR, 0, 0,
                          symbols_first[lane], symbols_last, 0);
          if (bits[0])
            snapshot_commands[lane]++;
        end
      end
      wait_core(8);
    endtask

    task global_command(bit [31:0] value);
      ahb_step_t steps [$];
      steps.push_back('{1, ADDRESS_GLOBAL_COMMAND, value});
      command_sequence(steps);
    endtask

    // low words of the last snapshots, then the models' words up to the end of their windows
    task read_snapshots(bit [LANES-1:0] lanes, string command);
      counter_set_t seen;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane])
          read_snapshot(lane, 0, 3'b000, seen, command);
      for (int lane = 0; lane < LANES; lane++) begin
        int edges = 0;
        if (!lanes[lane])
          continue;
        while (snapshot_checks[lane].size() > 0 && lane_active[lane] && edges < 1000) begin
          @(posedge fwd_clk[lane]);
          edges++;
        end
        if (snapshot_checks[lane].size() > 0)
          drain_models(lane);
      end
    endtask

    task expect_snapshots_kept(bit [LANES-1:0] lanes, string what);
      bit [15:0] offsets [3] = '{OFFSET_BIT_COUNT, OFFSET_BIT_ERRORS, OFFSET_SYMBOL_ERRORS};
      for (int lane = 0; lane < LANES; lane++) begin
        bit [63:0] kept [3];
        if (!lanes[lane])
          continue;
        kept = '{last_seen[lane].bits, last_seen[lane].bit_errors, last_seen[lane].symbol_errors};
        for (int k = 0; k < 3; k++) begin
          bit [31:0] value;
          reg_read(lane_address(lane, offsets[k]), value);
          check(value == kept[k][31:0],
                $sformatf("%s: lane %0d snapshot changed outside the mask (0x%04h holds 0x%0h, was 0x%0h)", what, lane,
                          lane_address(lane, offsets[k]), value, kept[k][31:0]));
        end
      end
    endtask

    // stream positions and capture cycles around every option of the model that gives a lane's last snapshot
    typedef struct {
      int lane;
      longint first;
      longint last;
      longint low;
      longint high;
    } snapshot_fit_t;

    snapshot_fit_t snapshot_fits [$];

    function void fit_snapshot(int lane);
      int number = snapshot_commands[lane] - 1;
      for (int i = 0; i < candidates[lane].size(); i++) begin
        ed_lane_model model = candidates[lane][i];
        if (!model.snapshot_options.exists(number))
          continue;
        for (int k = 0; k < model.snapshot_options[number].size(); k++) begin
          snapshot_fit_t fit;
          longint counted_line;
          longint next_line;
          if (counter_mismatch(model.snapshot_options[number][k], last_seen[lane], last_high[lane]) != "")
            continue;
          fit.lane = lane;
          fit.first = model.option_first[number][k];
          fit.last = model.option_last[number][k];
          // from the word that completed the last counted check word to the one that completed the next
          counted_line = (fit.first - 1) / LINE_SYMBOLS;
          next_line = (fit.last + CHECK_SYMBOLS - 1) / LINE_SYMBOLS;
          fit.low = fit.first > model.origin && capture_cycle[lane].exists(counted_line) ?
                    capture_cycle[lane][counted_line] : -1;
          fit.high = capture_cycle[lane].exists(next_line) ? capture_cycle[lane][next_line] : core_cycles + 1000;
          snapshot_fits.push_back(fit);
        end
      end
    endfunction

    function bit fits_position(bit [LANES-1:0] lanes, longint position);
      for (int lane = 0; lane < LANES; lane++) begin
        bit found = 0;
        if (!lanes[lane])
          continue;
        foreach (snapshot_fits[f])
          if (snapshot_fits[f].lane == lane && snapshot_fits[f].first <= position &&
              position <= snapshot_fits[f].last && (position - snapshot_fits[f].first) % CHECK_SYMBOLS == 0)
            found = 1;
        if (!found)
          return 0;
      end
      return 1;
    endfunction

    function bit fits_cycle(bit [LANES-1:0] lanes, longint cycle);
      for (int lane = 0; lane < LANES; lane++) begin
        bit found = 0;
        if (!lanes[lane])
          continue;
        foreach (snapshot_fits[f])
          if (snapshot_fits[f].lane == lane && snapshot_fits[f].low <= cycle &&
              cycle <= snapshot_fits[f].high + CYCLE_SLACK)
            found = 1;
        if (!found)
          return 0;
      end
      return 1;
    endfunction

    function void keep_at_positions(int lane, longint positions [$], string what);
      int number = snapshot_commands[lane] - 1;
      ed_lane_model kept [$];
      if (positions.size() == 0)
        return;
      for (int i = 0; i < candidates[lane].size(); i++) begin
        ed_lane_model model = candidates[lane][i];
        bit found = 0;
        if (!model.snapshot_options.exists(number))
          continue;
        for (int k = 0; k < model.snapshot_options[number].size() && !found; k++)
          if (counter_mismatch(model.snapshot_options[number][k], last_seen[lane], last_high[lane]) == "")
            foreach (positions[p])
              if (model.option_first[number][k] <= positions[p] && positions[p] <= model.option_last[number][k])
                found = 1;
        if (found)
          kept.push_back(model);
      end
      keep_matching(lane, kept, what, "no history takes the snapshot at the lanes' common position");
    endfunction

    // The last snapshots of the lanes must hold the model's counts of one core cycle. Lanes in lockstep check
    // each word in the same cycle and must stand at one stream position; other lanes are matched by the capture
    // cycles of their words.
    function void check_one_cycle(bit [LANES-1:0] lanes, bit lockstep, string what, bit expect_apart = 0);
      bit fits = 0;
      longint common [$];
      longint earliest = -1;
      longint latest = -1;
      snapshot_fits.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        int size = snapshot_fits.size();
        if (!lanes[lane])
          continue;
        fit_snapshot(lane);
        if (snapshot_fits.size() == size) begin
          fail($sformatf("%s: lane %0d snapshot matches the model at no word", what, lane));
          return;
        end
        if (earliest < 0 || snapshot_fits[size].low < earliest)
          earliest = snapshot_fits[size].low;
        if (snapshot_fits[size].low > latest)
          latest = snapshot_fits[size].low;
      end
      foreach (snapshot_fits[f]) begin
        if (lockstep) begin
          for (longint position = snapshot_fits[f].first; position <= snapshot_fits[f].last; position += CHECK_SYMBOLS)
            if (fits_position(lanes, position)) begin
              common.push_back(position);
              fits = 1;
            end
        end
        else if (fits_cycle(lanes, snapshot_fits[f].low) || fits_cycle(lanes, snapshot_fits[f].high))
          fits = 1;
        if (fits && !lockstep)
          break;
      end
      // in lockstep, a history of one lane that puts the snapshot elsewhere is dropped
      if (fits && !expect_apart)
        for (int lane = 0; lane < LANES; lane++)
          if (lanes[lane])
            keep_at_positions(lane, common, what);
      if (expect_apart) begin
        note($sformatf("%s: lanes 0x%02h took their snapshots over %0d core cycles", what, lanes, latest - earliest));
        check(!fits, $sformatf("%s: lanes 0x%02h fit one core cycle, so the check cannot tell their cycles apart",
                               what, lanes));
      end
      else begin
        if (!fits)
          foreach (snapshot_fits[f])
            $display("  lane %0d snapshot fits symbols %0d to %0d, captured in core cycles %0d to %0d",
                     snapshot_fits[f].lane, snapshot_fits[f].first, snapshot_fits[f].last, snapshot_fits[f].low,
                     snapshot_fits[f].high);
        check(fits, $sformatf("%s: the snapshots of lanes 0x%02h hold the counts of no one core cycle", what, lanes));
      end
    endfunction

    // Lanes cleared together count the same words up to a common snapshot. On clocks of their own, the words
    // counted span the same time to within a line word and the slack at either end.
    function void check_counted_together(bit [LANES-1:0] lanes, bit lockstep, string what);
      longint fewest = -1;
      longint most = -1;
      longint shortest = -1;
      longint longest = -1;
      longint limit = lockstep ? 0 : 2 * (LINE_PERIOD_PS + CYCLE_SLACK * 2 * core_half_ps);
      for (int lane = 0; lane < LANES; lane++) begin
        longint bits = last_seen[lane].bits[31:0];
        longint span = bits / CHECK_BITS * CHECK_SYMBOLS * fwd_period_ps[lane] / LINE_SYMBOLS;
        if (!lanes[lane])
          continue;
        if (fewest < 0 || bits < fewest)
          fewest = bits;
        if (bits > most)
          most = bits;
        if (shortest < 0 || span < shortest)
          shortest = span;
        if (span > longest)
          longest = span;
      end
      check(lockstep ? most == fewest : longest - shortest <= limit,
            $sformatf("%s: lanes 0x%02h counted %0d to %0d bits, words of %0d to %0d ps, since one clear", what, lanes,
                      fewest, most, shortest, longest));
    endfunction

    // lanes on one period, started together, capture every word in the same core cycle
    function void check_lockstep(bit [LANES-1:0] lanes);
      longint word = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && (word < 0 || fed_symbols[lane] / LINE_SYMBOLS + pending_words[lane].size() - 1 < word))
          word = fed_symbols[lane] / LINE_SYMBOLS + pending_words[lane].size() - 1;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane])
          check(capture_cycle[lane].exists(word) && capture_cycle[lane][word] == capture_cycle[0][word],
                $sformatf("lane %0d does not capture line word %0d in the core cycle of lane 0", lane, word));
    endfunction

    task wait_word(int lane, longint word);
      while (next_word(lane) < word)
        @(posedge fwd_clk[lane]);
    endtask

    task test_workload();
      int choices [LANES] = '{6, 4, 6, 2, 0, 7, 5, 1};
      bit patterns [LANES] = '{1, 1, 0, 1, 0, 1, 0, 1};
      int windows [LANES] = '{5, 4, 5, 4, 5, 4, 5, 5};
      bit [5:0] spacings [2] = '{0, 0};
      longint calm_first [4] = '{70, 600, 920, 1500};
      longint calm_last [4] = '{390, 710, 1290, 1750};
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 92;

      // Scattered errors pause on every lane during each burst below, because a burst takes most of the
      // ring's bandwidth and an event of a second lane could be dropped.
      for (int lane = 0; lane < LANES; lane++) begin
        start_lane(lane, patterns[lane], choices[lane], 2'(lane), windows[lane]);
        foreach (calm_first[n])
          plan_scattered_errors(lane, calm_first[n], calm_last[n], 250);
      end

      // bursts on one bin: weak 0 to 3 and 3 to 0 steps, then a periodic hit at one position
      plan_bin_runs(1, RULE_PAIR, 400, 0, 2'd1, 6'b00_11_10);
      plan_bin_runs(5, RULE_PAIR, 720, 0, 2'd1, 6'b11_00_01);
      plan_bin_runs(6, RULE_EVERY, 1300, 31, 2'd3, 0);
      start_lanes('1);

      // snapshots and host reads while the lanes count
      wait_core(1000);
      for (int lane = 0; lane < LANES; lane++)
        read_counts(lane, 0, lane == 0 ? 3'b111 : 3'b000);
      check_one_cycle('1, 0, "LANE_COMMAND snapshots one lane at a time", 1);

      // lanes 0, 2, 5 and 7 read out and restarted together
      global_command(32'h0000_03A5);
      read_snapshots(8'hA5, "GLOBAL_COMMAND 0x3a5");
      check_one_cycle(8'hA5, 0, "GLOBAL_COMMAND 0x3a5");
      expect_snapshots_kept(8'h5A, "GLOBAL_COMMAND 0x3a5");
      calibrate_time();
      wait_word(0, 1800);
      for (int lane = 0; lane < LANES; lane++)
        check_histograms(lane, lane == 3 ? 2 : 0);
      global_command(32'h0000_01FF);
      read_snapshots('1, "GLOBAL_COMMAND 0x1ff");
      check_one_cycle('1, 0, "GLOBAL_COMMAND 0x1ff");
      check_counted_together(8'hA5, 0, "GLOBAL_COMMAND 0x1ff after 0x3a5");

      checkpoint('1, 1, -1, "end of workload");
      for (int lane = 0; lane < LANES; lane++)
        check_drops(lane, 0);

      // hits on one bin at every spacing from 1 to 5 cycles in both tables
      for (int table_index = 0; table_index < 2; table_index++) begin
        foreach (seen_events[lane])
          spacings[table_index] |= bin_spacings(lane, table_index);
        check(spacings[table_index][5:1] == 5'b11111,
              $sformatf("workload: %s hits on one bin at spacings 1 to 5 not all reached (0b%05b)",
                        table_index == 0 ? "transition" : "interval", spacings[table_index][5:1]));
      end
    endtask

    task test_global();
      int choices [LANES] = '{4, 6, 0, 7, 2, 5, 1, 3};
      int spacings [LANES] = '{0, 96, 48, 24, 12, 64, 32, 16};
      ahb_step_t steps [$];
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;

      // one period and phase for every lane, so that the lanes check each word in the same core cycle
      for (int lane = 0; lane < LANES; lane++) begin
        fwd_period_ps[lane] = LINE_PERIOD_PS;
        start_lane(lane, lane[0], choices[lane], 2'(lane), 4);
        if (spacings[lane] > 0)
          plan_scattered_errors(lane, lock_word(lane) + 4, lock_word(lane) + 9000, spacings[lane]);
      end
      start_lanes('1);
      for (int lane = 0; lane < LANES; lane++)
        wait_word(lane, lock_word(lane) + 40);
      check_lockstep('1);

      // one LANE_COMMAND write a lane puts a bridge crossing between the snapshots
      steps = '{'{1, lane_address(0, OFFSET_COMMAND), 32'h1}, '{1, lane_address(3, OFFSET_COMMAND), 32'h1},
                '{1, lane_address(7, OFFSET_COMMAND), 32'h1}};
      command_sequence(steps);
      read_snapshots(8'h89, "LANE_COMMAND");
      check_one_cycle(8'h89, 1, "LANE_COMMAND snapshots one lane at a time", 1);

      // lane 2 cleared just before a snapshot of every lane
      steps = '{'{1, lane_address(2, OFFSET_COMMAND), 32'h2}, '{1, ADDRESS_GLOBAL_COMMAND, 32'h1FF}};
      command_sequence(steps);
      read_snapshots('1, "GLOBAL_COMMAND 0x1ff");
      check_one_cycle('1, 1, "GLOBAL_COMMAND 0x1ff");
      check(last_seen[2].bits < last_seen[0].bits,
            $sformatf("GLOBAL_COMMAND 0x1ff: lane 2 snapshot holds %0d bits, not only those after its own clear",
                      last_seen[2].bits));

      // every lane read out and restarted, lane 5 snapshot just after
      steps = '{'{1, ADDRESS_GLOBAL_COMMAND, 32'h3FF}, '{1, lane_address(5, OFFSET_COMMAND), 32'h1}};
      command_sequence(steps);
      read_snapshots('1, "GLOBAL_COMMAND 0x3ff");
      check_one_cycle(8'hDF, 1, "GLOBAL_COMMAND 0x3ff");
      check(last_seen[5].bits < last_seen[0].bits,
            $sformatf("lane 5 snapshot after GLOBAL_COMMAND 0x3ff holds %0d bits, not only those after the clear",
                      last_seen[5].bits));

      // no lane, no command bit, and unused bits around both
      steps = '{'{1, ADDRESS_GLOBAL_COMMAND, 32'h0000_0300}, '{1, ADDRESS_GLOBAL_COMMAND, 32'h0000_00FF},
                '{1, ADDRESS_GLOBAL_COMMAND, 32'hFFFF_FCFF}};
      command_sequence(steps);
      expect_snapshots_kept(8'h81, "GLOBAL_COMMAND with no lane or no command");

      global_command(32'hFFFF_FD5A);
      read_snapshots(8'h5A, "GLOBAL_COMMAND 0xfffffd5a");
      check_one_cycle(8'h5A, 1, "GLOBAL_COMMAND 0xfffffd5a");
      check_counted_together(8'h5A, 1, "GLOBAL_COMMAND 0xfffffd5a after 0x3ff");
      expect_snapshots_kept(8'hA5, "GLOBAL_COMMAND 0xfffffd5a");

      // clear lanes 0 and 7 alone, then take every lane
      steps = '{'{1, ADDRESS_GLOBAL_COMMAND, 32'hFFFF_FE81}, '{1, ADDRESS_GLOBAL_COMMAND, 32'h0000_01FF}};
      command_sequence(steps);
      read_snapshots('1, "GLOBAL_COMMAND 0x1ff");
      check_one_cycle('1, 1, "GLOBAL_COMMAND 0x1ff");
      check_counted_together(8'h81, 1, "GLOBAL_COMMAND 0x1ff after 0xfffffe81");
      check_counted_together(8'h7E, 1, "GLOBAL_COMMAND 0x1ff after 0x3ff");
      check(last_seen[0].bits < last_seen[1].bits,
            $sformatf("GLOBAL_COMMAND 0xfffffe81: lane 0 counted %0d bits, not only those after the clear",
                      last_seen[0].bits));

      check_lockstep('1);
      checkpoint('1, 1, -1, "global commands");
    endtask

    task command_at_edge(int lane, bit [3:0] bits, longint hclk_edge);
      check(hclk_cycles < hclk_edge - 1, $sformatf("lane %0d command issued after its hclk edge %0d", lane, hclk_edge));
      while (hclk_cycles < hclk_edge - 1)
        @(posedge hclk);
      lane_command(lane, bits, 0);
    endtask

    task test_throughput();
      longint first_edge;
      bit [63:0] start_bits [LANES];
      bit [63:0] end_bits [LANES];
      counter_set_t seen;
      real slowest = 1000.0;
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;
      for (int lane = 0; lane < LANES; lane++) begin
        fwd_period_ps[lane] = 985;
        start_lane(lane, 1, lane, 2'(3 - lane % 4), 5);
      end
      // streams start 14 hclk cycles apart, so that each lane's window opens 600 core cycles after its
      // own start, once its FIFO holds a backlog; 985 ps words overflow the FIFO about 3,000 cycles
      // after the start, so each stream stops as its window closes
      first_edge = hclk_cycles + 4;
      for (int lane = 0; lane < LANES; lane++) begin
        while (hclk_cycles < first_edge + 14 * lane)
          @(posedge hclk);
        start_lanes(1 << lane);
      end
      for (int lane = 0; lane < LANES; lane++)
        command_at_edge(lane, 4'b0001, first_edge + 177 + 14 * lane);
      for (int lane = 0; lane < LANES; lane++) begin
        read_snapshot(lane, 0, 3'b001, seen);
        start_bits[lane] = seen.bits;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        command_at_edge(lane, 4'b0001, first_edge + 177 + 592 + 14 * lane);
        stop_request[lane] = 1;
      end
      stop_lanes('1);
      for (int lane = 0; lane < LANES; lane++) begin
        read_snapshot(lane, 0, 3'b001, seen);
        end_bits[lane] = seen.bits;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        real symbols_per_cycle = (end_bits[lane] - start_bits[lane]) / 2.0 / 2000.0;
        note($sformatf("lane %0d checked %0.3f symbols per core cycle", lane, symbols_per_cycle));
        if (symbols_per_cycle < slowest)
          slowest = symbols_per_cycle;
      end
      $display("FIGURE lane_symbols_per_cycle %0.3f", slowest);
      check(slowest >= 48.0, $sformatf("slowest lane checked %0.3f symbols per core cycle, expected 48", slowest));

      checkpoint('1, 1, -1, "end of throughput window");
      for (int lane = 0; lane < LANES; lane++)
        check_drops(lane, 0);
    endtask

    task test_choices();
      int failures_before = failures;
      check(model_self_test(seed) == 0, "model advance or decoding disagrees with the bit-serial generator");
      check_package_advance();
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;
      for (int round = 0; round < 5; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int choice;
          bit prbs31;
          bit [1:0] start_level;
          if (round < 2) begin
            choice = lane;
            prbs31 = round == 0;
            start_level = 2'(lane + 3 * round);
          end
          else begin
            // precoded choices with every start level on both patterns
            int precoded [4] = '{2, 3, 6, 7};
            choice = precoded[lane % 4];
            prbs31 = lane < 4;
            start_level = 2'(round - 1 + lane);
          end
          start_lane(lane, prbs31, choice, start_level, 4);
        end
        start_lanes('1);
        for (int lane = 0; lane < LANES; lane++)
          wait_word(lane, lock_word(lane) + 60);
        checkpoint('1, 1, -1, $sformatf("choices round %0d", round));
        for (int lane = 0; lane < LANES; lane++) begin
          check(candidates[lane][0].events.size() > 0 && candidates[lane][0].events[0].kind == KIND_LOCK &&
                candidates[lane][0].events[0].bin == 6'(transmitter[lane].choice),
                $sformatf("round %0d lane %0d: the model itself did not lock on choice %0d", round, lane,
                          transmitter[lane].choice));
        end
        reset_events_for_round();
      end

      // a winner whose stream has an error in every word of the hand-over window gets no hand-over
      // word; the search starts again at round 0 and locks once the stream is clean
      for (int lane = 0; lane < LANES; lane++) begin
        start_lane(lane, lane[1], (5 * lane + 3) % 8, 2'(lane), 4, 200, 4096);
        add_rule(lane, RULE_EVERY, lock_word(lane), lock_word(lane) + 19, 1, 3 + lane, 2'(1 + lane % 3), 0);
      end
      start_lanes('1);
      for (int lane = 0; lane < LANES; lane++)
        wait_word(lane, lock_word(lane) + 80);
      checkpoint('1, 1, -1, "no hand-over word");
      for (int lane = 0; lane < LANES; lane++) begin
        check(candidates[lane][0].missed_handovers == 1 && candidates[lane][0].events.size() > 0 &&
              candidates[lane][0].events[0].kind == KIND_LOCK,
              $sformatf("lane %0d: the model did not lock after one missed hand-over", lane));
        clear_plans(lane);
      end
      reset_events_for_round();

      // lock decisions at the threshold, from pattern bits inverted in the first search's window: each
      // of the 96 bits once, a count that is not below a threshold of 96; then five in one word, which
      // reseed the unit from a wrong pattern state, so that the errors after it reach a threshold of 6
      for (int round = 0; round < 3; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          longint window_start;
          start_lane(lane, lane[0], (lane + 2 - round % 2) % 8, 2'(lane + round), round == 0 ? 5 : 4,
                     round == 0 ? 96 : 6, 4096);
          window_start = candidates[lane][0].words + 1;
          if (round == 0)
            for (int bit_index = 0; bit_index < 32; bit_index++)
              for (int third = 0; third < 3; third++)
                plan_flip(lane, window_start + bit_index, (bit_index + 32 * third) / 2, 2'(1 << (bit_index % 2)));
          else begin
            plan_flip(lane, window_start + 5, 6, 2'b01);
            plan_flip(lane, window_start + 5, 7, 2'b01);
            plan_flip(lane, window_start + 5, 10, 2'b11);
            plan_flip(lane, window_start + 5, 47, 2'b01);
          end
        end
        start_lanes('1);
        for (int lane = 0; lane < LANES; lane++)
          wait_word(lane, lock_word(lane) + (round == 0 ? 80 : 50));
        checkpoint('1, round == 2, -1, $sformatf("window counts at the lock threshold, round %0d", round));
      end
      for (int lane = 0; lane < LANES; lane++)
        check(candidates[lane][0].searches_without_winner == 3,
              $sformatf("lane %0d: the model found a winner in a window at the threshold", lane));
      reset_events_for_round();
      note($sformatf("%0d choice checks failed", failures - failures_before));
    endtask

    // models and design events start afresh for the next round
    task reset_events_for_round();
      forget_events();
      for (int lane = 0; lane < LANES; lane++) begin
        bit [31:0] drops;
        for (int i = 0; i < candidates[lane].size(); i++)
          candidates[lane][i].events.delete();
        reg_read(ADDRESS_RING_DROPS + 16'(4 * lane), drops);
        drops_base[lane] = drops;
      end
    endtask

    // the design's pattern advance against the bit-serial generator, for valid pattern words
    task check_package_advance();
      for (int pattern = 0; pattern < 2; pattern++) begin
        ed_prbs_pkg::advance_t word_matrix = ed_prbs_pkg::word_advance(pattern[0]);
        ed_prbs_pkg::advance_t seed_matrix = ed_prbs_pkg::seed_advance(pattern[0]);
        for (int trial = 0; trial < 16; trial++) begin
          ed_prbs_generator generator = new(pattern[0], 31'($urandom));
          pattern_word_t word;
          pattern_word_t expected;
          for (int i = 0; i < CHECK_BITS; i++)
            word[i] = generator.next_bit();
          expected = follow_word_serial(pattern[0], word);
          check_value(ed_prbs_pkg::advance(word, word_matrix), expected,
                      $sformatf("%s word advance, trial %0d", pattern ? "PRBS31" : "PRBS13", trial));
          check_value(ed_prbs_pkg::advance(word, seed_matrix), expected,
                      $sformatf("%s seed advance, trial %0d", pattern ? "PRBS31" : "PRBS13", trial));
        end
      end
    endtask

    task test_errors();
      int spacing_lanes [3] = '{0, 1, 4};
      int read_lanes [3] = '{2, 3, 6};
      int first_index [LANES];
      bit [63:0] read_values [$];
      longint read_first [$];
      longint read_last [$];
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;

      // single, burst, boundary and back-to-back errors
      for (int lane = 0; lane < LANES; lane++) begin
        start_lane(lane, lane[0], (3 * lane) % 8, 2'(lane), 4);
        plan_scattered_errors(lane, lock_word(lane) + 4, lock_word(lane) + 280, 24);
        // three words with every symbol in error, one for each level step, so that both bits of every
        // symbol differ in one of them whatever the coding
        for (int step = 1; step <= 3; step++)
          for (int position = 0; position < CHECK_SYMBOLS; position++)
            plan_error(lane, lock_word(lane) + 280 + 4 * step, position, 2'(step));
      end
      start_lanes('1);
      for (int lane = 0; lane < LANES; lane++)
        wait_word(lane, lock_word(lane) + 300);
      checkpoint('1, 1, 0, "single, burst and back-to-back errors");

      // runs and pairs of hits on one bin at spacings of 1 to 5 cycles, the input FIFO kept non-empty;
      // one lane at a time, since two lanes with a hit every cycle overrun the ring
      foreach (spacing_lanes[n]) begin
        int lane = spacing_lanes[n];
        longint word;
        bit [5:0] seen_spacings = 0;
        lane_command(lane, 4'b0100, 1);
        fwd_period_ps[lane] = 900;
        start_lane(lane, 1, lane == 0 ? 6 : 4, 2'(lane + 1), 4);
        first_index[lane] = seen_events[lane].size();
        word = lock_word(lane) + 10;
        for (int spacing = 1; spacing <= 5; spacing++) begin
          add_rule(lane, lane == 0 ? RULE_EVERY : RULE_PAIR, word, word + spacing, spacing, 13 + spacing, 2'd2,
                   6'b01_10_00);
          word += spacing + 14;
          add_rule(lane, lane == 0 ? RULE_EVERY : RULE_PAIR, word, word + 9 * spacing, spacing, 13 + spacing, 2'd2,
                   6'b01_10_00);
          word += 10 * spacing + 14;
        end
        start_lanes(1 << lane);
        wait_word(lane, lock_word(lane) + 4);
        fwd_period_ps[lane] = 985;
        wait_word(lane, word + 20);
        checkpoint(1 << lane, 1, 2, $sformatf("hits on one bin of lane %0d", lane));
        for (int k = first_index[lane] + 1; k < seen_events[lane].size(); k++) begin
          longint spacing = longint'(seen_events[lane][k].stamp) - longint'(seen_events[lane][k-1].stamp);
          if (seen_events[lane][k].kind == KIND_BIN && seen_events[lane][k-1].kind == KIND_BIN && spacing <= 5)
            seen_spacings[spacing] = 1;
        end
        check(seen_spacings[5:1] == 5'b11111,
              $sformatf("lane %0d: hits at spacings 1 to 5 not all reached (0b%05b)", lane, seen_spacings[5:1]));
        fwd_period_ps[lane] = LINE_PERIOD_PS;
        clear_plans(lane);
      end

      // host reads of a bin while hits write it, one lane at a time
      foreach (read_lanes[n]) begin
        int lane = read_lanes[n];
        bit [15:0] address = lane == 2 ? bin_address(2, 1, 5) : bin_address(lane, 0, 45);
        read_values.delete();
        read_first.delete();
        read_last.delete();
        lane_command(lane, 4'b0100, 1);
        start_lane(lane, 1, 6, 2'(lane), 4);
        first_index[lane] = seen_events[lane].size();
        if (lane == 2)
          add_rule(2, RULE_EVERY, lock_word(2) + 3, lock_word(2) + 170, 1, 17, 2'd1, 0);
        else
          add_rule(lane, RULE_PAIR, lock_word(lane) + 3, lock_word(lane) + 170, 1, 0, 2'd1, 6'b10_11_01);
        calibrate_time();
        start_lanes(1 << lane);
        wait_word(lane, lock_word(lane) + 12);
        for (int read = 0; read < 4; read++) begin
          ahb_result_t result;
          ahb_transfer(0, address, 0, 3'd2, result);
          check(result.status == AHB_OKAY, "bin read during hits not OKAY");
          read_values.push_back(result.data);
          read_first.push_back(result.start_cycle + time_offset_low);
          read_last.push_back(result.end_cycle + time_offset_high);
          wait_core(3 + 2 * read);
        end
        wait_word(lane, lock_word(lane) + 180);
        checkpoint(1 << lane, 1, 1, $sformatf("reads during hits on lane %0d", lane));
        for (int r = 0; r < read_values.size(); r++) begin
          int lower = 0;
          int upper = 0;
          for (int k = first_index[lane]; k < seen_events[lane].size(); k++) begin
            event_record_t record = seen_events[lane][k];
            bit hit = record.kind == KIND_BIN && (lane == 2 ? record.interval == 5 : record.bin == 45);
            if (!hit)
              continue;
            if (longint'(record.stamp) + 8 < read_first[r])
              lower++;
            if (longint'(record.stamp) <= read_last[r])
              upper++;
          end
          check(read_values[r] >= lower && read_values[r] <= upper,
                $sformatf("lane %0d bin read %0d during hits returned %0d, expected %0d to %0d", lane, r,
                          read_values[r], lower, upper));
          if (r > 0)
            check(read_values[r] >= read_values[r-1], $sformatf("lane %0d bin reads went backwards", lane));
        end
        clear_plans(lane);
      end

      // one line error at each symbol position of a search word, then in the seed word
      for (int round = 0; round < 7; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int position = round < 6 ? 8 * round + lane : 40 + lane;
          longint word;
          start_lane(lane, lane < 4, (lane + round) % 8, 2'(round), 4);
          word = round < 6 ? candidates[lane][0].words + 1 + (5 * position) % 16 : candidates[lane][0].words;
          plan_error(lane, word, position, 2'(1 + lane % 3));
          // and four bit errors, the most that keeps a hypothesis from reseeding, in the pattern state at
          // the end of another window word, from which a reseed would build a wrong next word
          if (round < 6) begin
            longint flipped = candidates[lane][0].words + 1 + (5 * position + 8) % 16;
            plan_flip(lane, flipped, 44 + (lane + round) % 2, 2'b01);
            plan_flip(lane, flipped, 46, 2'b10);
            plan_flip(lane, flipped, 47, 2'b11);
          end
        end
        start_lanes('1);
        for (int lane = 0; lane < LANES; lane++)
          wait_word(lane, lock_word(lane) + 40);
        stop_lanes('1);
      end
      checkpoint('1, 1, -1, "one error in each search position");
    endtask

    // the counted hits after a clear are the run's last ones, and both tables agree on the cut
    task check_clear_cut(int lane, int first_index, longint clear_first, longint clear_last, int round);
      event_record_t run [$];
      bit [63:0] value;
      int fives;
      int cut_low = -1;
      int cut_high = -1;
      bit [5:0] probe_bins [$];
      for (int k = first_index; k < seen_events[lane].size(); k++)
        if (seen_events[lane][k].kind == KIND_BIN)
          run.push_back(seen_events[lane][k]);
      read_bin(lane, 1, 5, 0, value);
      fives = int'(value);
      for (int cut = 0; cut <= run.size(); cut++) begin
        int count = 0;
        for (int k = cut; k < run.size(); k++)
          if (run[k].interval == 5)
            count++;
        if (count == fives) begin
          if (cut_low < 0)
            cut_low = cut;
          cut_high = cut;
        end
      end
      if (cut_low < 0) begin
        fail($sformatf("round %0d lane %0d: interval bin 5 holds %0d after the clear, no run of the last %0d hits gives it",
                       round, lane, fives, run.size()));
        return;
      end
      // the cut lies within the clear's window of time
      if (cut_high < run.size())
        check(longint'(run[cut_high].stamp) + 12 >= clear_first,
              $sformatf("round %0d lane %0d: a hit at stamp %0d, before the clear was sent, is counted", round, lane,
                        run[cut_high].stamp));
      if (cut_low > 0)
        check(longint'(run[cut_low-1].stamp) <= clear_last + 12,
              $sformatf("round %0d lane %0d: a hit at stamp %0d, after the clear ended, is lost", round, lane,
                        run[cut_low-1].stamp));
      for (int k = cut_low - 2; k <= cut_high + 1; k++)
        if (k >= 0 && k < run.size())
          probe_bins.push_back(run[k].bin);
      foreach (probe_bins[p]) begin
        bit found = 0;
        read_bin(lane, 0, probe_bins[p], 0, value);
        for (int cut = cut_low; cut <= cut_high; cut++) begin
          int count = 0;
          for (int k = cut; k < run.size(); k++)
            if (run[k].bin == probe_bins[p])
              count++;
          if (count == value)
            found = 1;
        end
        check(found, $sformatf("round %0d lane %0d: transition bin %0d holds %0d, not the count of one cut with the interval table",
                               round, lane, probe_bins[p], value));
      end
    endtask

    task test_clear();
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;
      for (int lane = 0; lane < LANES; lane++)
        start_lane(lane, 1, 4 + lane % 4, 2'(lane), 4);
      start_lanes('1);
      for (int lane = 0; lane < LANES; lane++)
        wait_word(lane, lock_word(lane) + 6);
      calibrate_time();
      for (int round = 0; round < 4; round++) begin
        longint base = core_cycles + 40;
        int first_index [LANES];
        longint clear_first [LANES];
        longint clear_last [LANES];
        longint last_word = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          longint start_cycle = base + 60 * lane;
          longint word = next_word(lane) + 2 + longint'((start_cycle - core_cycles) * (2.0 * core_half_ps) /
                                                        (fwd_period_ps[lane] * 48.0 / 64.0));
          add_rule(lane, RULE_EVERY, word, word + 21, 1, (5 * lane + 7 * round) % 48, 2'(1 + lane % 3), 0);
          first_index[lane] = seen_events[lane].size();
          if (word + 21 > last_word)
            last_word = word + 21;
        end
        // the clear of lane n lands at a different offset in its run in every round
        for (int lane = 0; lane < LANES; lane++) begin
          ahb_result_t result;
          wait_core_until(base + 60 * lane + 8 * round + lane - 6);
          ahb_transfer(1, lane_address(lane, OFFSET_COMMAND), 32'h4, 3'd2, result);
          check(result.status == AHB_OKAY, "histogram clear not OKAY");
          clear_first[lane] = result.start_cycle + time_offset_low;
          clear_last[lane] = result.end_cycle + time_offset_high;
        end
        for (int lane = 0; lane < LANES; lane++)
          wait_word(lane, last_word + 40);
        wait_stream_quiet(30);
        for (int lane = 0; lane < LANES; lane++) begin
          check_clear_cut(lane, first_index[lane], clear_first[lane], clear_last[lane], round);
          lane_command(lane, 4'b0100, 0);
        end
      end
      checkpoint('1, 1, 0, "histogram clears");
    endtask

    task expect_relock(int lane, int loss_index, string where);
      bit found = 0;
      for (int k = loss_index; k < seen_events[lane].size(); k++)
        if (seen_events[lane][k].kind == KIND_LOCK && seen_events[lane][k].bin == 6'(transmitter[lane].choice))
          found = 1;
      check(found, $sformatf("lane %0d did not lock again on choice %0d after %s", lane, transmitter[lane].choice, where));
    endtask

    // a stream with a break is followed again from a restart on a stopped lane, with the gearbox
    // holding 0, 16 or 32 symbols of unknown origin
    task resync_lane(int lane, string where);
      ed_lane_model next [$];
      longint target;
      stop_lanes(1 << lane, 0);
      wait_core(60);
      drain_models(lane);
      for (int i = 0; i < candidates[lane].size(); i++) begin
        for (int residual = 0; residual < 48; residual += 16) begin
          ed_lane_model model = residual == 32 ? candidates[lane][i] : candidates[lane][i].copy();
          model.resync(residual);
          next.push_back(model);
        end
      end
      candidates[lane] = next;
      lane_command(lane, 4'b0110, 1);
      write_config(lane, lane_config[lane], 1);
      merge_candidates(lane);
      gen_aligned[lane] = 0;
      plan_error_at(lane, gen_symbols[lane] + 64 * 40 + 5, 2'd1);
      target = gen_symbols[lane] + 64 * 70;
      start_lanes(1 << lane);
      while (gen_symbols[lane] < target)
        @(posedge fwd_clk[lane]);
      checkpoint(1 << lane, 1, -1, {"resynchronization after ", where});
      check(candidates[lane].size() == 1, $sformatf("lane %0d alignment still open after %s", lane, where));
      gen_origin[lane] = candidates[lane][0].origin;
      gen_aligned[lane] = 1;
    endtask

    task test_loss();
      int loss_index [LANES];
      longint symbols_first;
      longint end_word [LANES];
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;
      for (int lane = 0; lane < LANES; lane++) begin
        start_lane(lane, lane != 2, (2 * lane + 1) % 8, 2'(lane), lane < 4 ? 4 : lane == 5 ? 10 : 5, 16,
                   lane == 3 ? 60 : 4096);
        if (lane < 5) begin
          plan_error(lane, lock_word(lane) + 20, 9, 2'd1);
          plan_error(lane, lock_word(lane) + 45, 30, 2'd3);
        end
      end
      // dead lines never lock; lane 5's window of 1,024 words of 96 errors takes the search's
      // window count to its ceiling of 65,535
      set_constant(5, 2'd0);
      set_constant(6, 2'd2);
      for (int word = 0; word < 16; word++)
        for (int k = 0; k < 6; k++)
          plan_error(3, lock_word(3) + 80 + word, 7 * k + word % 7, 2'd2);
      start_lanes('1);
      for (int lane = 0; lane < 5; lane++)
        wait_word(lane, lock_word(lane) + 70);

      // stopped forwarded clock on lane 2
      fwd_stopped[2] = 1;
      #(3.0 * LINE_PERIOD_PS / 1000.0);
      symbols_first = gen_symbols[2];
      windowed_action(2, ACTION_CAUSE, CAUSE_TIMEOUT, 0, symbols_first - 3 * LINE_SYMBOLS, symbols_first, 0);

      // forwarded-side reset of lane 0 in mid-traffic
      loss_index[0] = seen_events[0].size();
      windowed_action(0, ACTION_CAUSE, CAUSE_FLUSH, 0, gen_symbols[0], gen_symbols[0] + 24 * LINE_SYMBOLS, 1);
      fwd_rst_n_drive[0] = 0;
      -> pins_changed;
      #20.0;
      fwd_rst_n_drive[0] = 1;
      -> pins_changed;
      read_counts(0, 0, 3'b000);

      // overflow of lane 1's FIFO by a fast burst
      loss_index[1] = seen_events[1].size();
      windowed_action(1, ACTION_CAUSE, CAUSE_OVERFLOW, 0, gen_symbols[1], gen_symbols[1] + 50 * LINE_SYMBOLS, 1);
      fwd_period_ps[1] = 700;
      repeat (48)
        @(posedge fwd_clk[1]);
      stop_lanes(8'b0000_0010, 0);
      fwd_period_ps[1] = LINE_PERIOD_PS;
      wait_core(60);
      read_counts(1, 0, 3'b000);

      // flush of lane 4 with its stream stopped and drained
      stop_lanes(8'b0001_0000);
      wait_core(40);
      settle_stop(4);
      fwd_parked[4] = 0;
      fwd_rst_n_drive[4] = 0;
      -> pins_changed;
      #20.0;
      fwd_rst_n_drive[4] = 1;
      -> pins_changed;
      wait_core(12);
      exact_action(4, ACTION_CAUSE, CAUSE_FLUSH, 0);
      start_lanes(8'b0001_0000);

      wait_core(400);
      fwd_stopped[2] = 0;
      wait_core(300);
      expect_relock(0, loss_index[0], "a forwarded-side reset");
      checkpoint(8'b0111_1100, 1, 0, "loss of lock causes");
      for (int lane = 0; lane < 2; lane++)
        resync_lane(lane, lane == 0 ? "the flush" : "the overflow");

      // an error in each symbol of the word that would be the hand-over word
      stop_lanes('1);
      for (int round = 0; round < 6; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          start_lane(lane, round[0], (lane + 3 * round) % 8, 2'(lane + round), 4, 16, 4096);
          plan_error(lane, lock_word(lane), 8 * round + lane, 2'(1 + (lane + round) % 3));
        end
        start_lanes('1);
        for (int lane = 0; lane < LANES; lane++)
          wait_word(lane, lock_word(lane) + 40);
        stop_lanes('1);
      end
      checkpoint('1, 1, -1, "errors in the hand-over word");

      // a lower unlock threshold, written early in a window while locked, holds from the next
      // window on; errors past it in the rest of the first window keep the lock, in the next they lose it
      reset_events_for_round();
      for (int lane = 0; lane < LANES; lane++)
        start_lane(lane, lane[0], (3 * lane + 2) % 8, 2'(lane + 1), 5, 16, 4096);
      start_lanes('1);
      for (int lane = 0; lane < LANES; lane++) begin
        longint first = lock_word(lane) + 1;
        longint target = first + 64 + 2;
        while (target < next_word(lane) + 2)
          target += 32;
        wait_word(lane, target);
        stop_lanes(1 << lane);
        wait_core(48);
        drain_models(lane);
        write_thresholds(lane, 200, 24);
        for (int k = 0; k < 16; k++)
          for (int s = 0; s < 5; s++)
            plan_error(lane, next_word(lane) + 2 + 3 * k, 6 * s + k % 6, 2'd2);
        start_lanes(1 << lane);
        end_word[lane] = next_word(lane) + 100;
      end
      for (int lane = 0; lane < LANES; lane++)
        wait_word(lane, end_word[lane]);
      checkpoint('1, 1, 0, "unlock threshold written while locked");
      for (int lane = 0; lane < LANES; lane++) begin
        bit lost = 0;
        foreach (candidates[lane][0].events[k])
          if (candidates[lane][0].events[k].kind == KIND_LOSS && candidates[lane][0].events[k].bin == CAUSE_ERRORS)
            lost = 1;
        check(lost, $sformatf("lane %0d: the model lost no lock to errors after the threshold write", lane));
      end
    endtask

    // register map behaviour, on lanes 6 and 7 with their streams stopped
    task check_register_access();
      ahb_result_t result;
      bit [15:0] unmapped [10] = '{16'h004C, 16'h001C, 16'h0048, 16'h0080, 16'h00FC, 16'h0114, 16'h0130,
                                  16'h0300, 16'h3000, 16'hC000};
      reg_write(ADDRESS_CONTROL, 32'h0);
      reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL");
      reg_write(ADDRESS_CONTROL, 32'h1);
      reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL");
      reg_write(ADDRESS_RING_CONTROL, 32'h0155_0A5A);
      reg_expect(ADDRESS_RING_CONTROL, 32'h0155_0A5A, "RING_CONTROL");
      reg_write(ADDRESS_RING_CONTROL, 32'h0);
      write_config(6, 32'h0000_0022, 1);
      reg_expect(lane_address(6, OFFSET_CONFIG), 32'h0000_0022, "LANE_CONFIG with window_log2 2");
      write_config(6, 32'h0000_0193, 1);
      reg_expect(lane_address(6, OFFSET_CONFIG), 32'h0000_0193, "LANE_CONFIG with window_log2 25");
      write_thresholds(7, 16'h1234, 16'hFFFF);
      reg_expect(lane_address(7, OFFSET_LOCK_THRESHOLD), 32'h1234, "LOCK_THRESHOLD");
      reg_expect(lane_address(7, OFFSET_UNLOCK_THRESHOLD), 32'hFFFF, "UNLOCK_THRESHOLD");

      // write-only registers read 0, read-only registers ignore writes
      reg_expect(ADDRESS_RING_COMMAND, 0, "RING_COMMAND");
      reg_expect(lane_address(7, OFFSET_COMMAND), 0, "LANE_COMMAND");
      reg_expect(ADDRESS_GLOBAL_COMMAND, 0, "GLOBAL_COMMAND");
      reg_write(ADDRESS_ID, 32'h0);
      reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
      reg_write(ADDRESS_STATUS, 32'hFF);
      reg_expect(ADDRESS_STATUS, 32'h0, "STATUS after a write");
      reg_write(lane_address(7, OFFSET_STATUS), 32'h71);
      reg_expect(lane_address(7, OFFSET_STATUS), 32'h0, "LANE_STATUS after a write");
      reg_write(lane_address(7, OFFSET_BIT_COUNT), 32'h1234_5678);
      reg_expect(lane_address(7, OFFSET_BIT_COUNT), 32'h0, "BIT_COUNT after a write");
      reg_write(bin_address(7, 1, 9), 32'h77);
      reg_expect(bin_address(7, 1, 9), 32'h0, "histogram bin after a write");

      // addresses outside the map read 0 and ignore writes
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hDEAD_BEEF);
        reg_expect(unmapped[i], 32'h0, "unmapped address");
      end

      // other sizes and misaligned addresses get ERROR and no effect
      for (int size = 0; size < 4; size++) begin
        if (size == 2)
          continue;
        ahb_transfer(1, lane_address(7, OFFSET_LOCK_THRESHOLD), 32'h55, 3'(size), result);
        check(result.status == AHB_ERROR, $sformatf("write of size %0d not answered with ERROR", size));
        ahb_transfer(0, lane_address(7, OFFSET_LOCK_THRESHOLD), 0, 3'(size), result);
        check(result.status == AHB_ERROR, $sformatf("read of size %0d not answered with ERROR", size));
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_transfer(1, lane_address(7, OFFSET_LOCK_THRESHOLD) + 16'(offset), 32'h66, 3'd2, result);
        check(result.status == AHB_ERROR, $sformatf("write misaligned by %0d not answered with ERROR", offset));
      end
      reg_expect(lane_address(7, OFFSET_LOCK_THRESHOLD), 32'h1234, "LOCK_THRESHOLD after refused writes");

      // a sequential transfer is served like a non-sequential one
      ahb_transfer(1, lane_address(7, OFFSET_LOCK_THRESHOLD), 32'h0016, 3'd2, result, 2'b11);
      check(result.status == AHB_OKAY, "SEQ write not OKAY");
      reg_expect(lane_address(7, OFFSET_LOCK_THRESHOLD), 32'h0016, "LOCK_THRESHOLD after a SEQ write");
      write_thresholds(7, 16'h0016, 16'hFFFF);
      write_thresholds(7, 16, 4096);

      // back-to-back transfers are each performed once and in order, a refused one among them
      begin
        ahb_step_t steps [$];
        ahb_result_t results [$];
        bit [31:0] expected [$];
        bit refused [$];
        steps.push_back('{1, lane_address(7, OFFSET_LOCK_THRESHOLD), 32'h0321});
        steps.push_back('{0, lane_address(7, OFFSET_LOCK_THRESHOLD), 0});
        steps.push_back('{1, lane_address(7, OFFSET_UNLOCK_THRESHOLD), 32'h0654});
        steps.push_back('{0, ADDRESS_ID, 0});
        steps.push_back('{1, lane_address(7, OFFSET_LOCK_THRESHOLD) + 16'd2, 32'h0777});
        steps.push_back('{0, lane_address(7, OFFSET_UNLOCK_THRESHOLD), 0});
        steps.push_back('{0, lane_address(7, OFFSET_LOCK_THRESHOLD), 0});
        steps.push_back('{1, lane_address(7, OFFSET_LOCK_THRESHOLD), 32'h0010});
        steps.push_back('{1, lane_address(7, OFFSET_UNLOCK_THRESHOLD), 32'h1000});
        steps.push_back('{0, lane_address(7, OFFSET_UNLOCK_THRESHOLD), 0});
        expected = '{0, 32'h0321, 0, ID_VALUE, 0, 32'h0654, 32'h0321, 0, 0, 32'h1000};
        refused = '{0, 0, 0, 0, 1, 0, 0, 0, 0, 0};
        // three turns, so that the transfers meet the core clock at many phases
        for (int turn = 1; turn < 3; turn++)
          for (int k = 0; k < 10; k++) begin
            steps.push_back(steps[k]);
            expected.push_back(expected[k]);
            refused.push_back(refused[k]);
          end
        ahb_pipelined(steps, results);
        check_value(results.size(), steps.size(), "pipelined transfers completed");
        foreach (results[k]) begin
          check_value(results[k].status, refused[k] ? AHB_ERROR : AHB_OKAY,
                      $sformatf("pipelined transfer %0d response", k));
          if (!steps[k].write)
            check_value(results[k].data, expected[k], $sformatf("pipelined read %0d at 0x%04h", k, steps[k].address));
        end
      end

      // time counter and its held high word
      begin
        ahb_result_t first;
        ahb_result_t second;
        ahb_transfer(0, ADDRESS_TIME, 0, 3'd2, first);
        reg_expect(ADDRESS_TIME_HIGH, 0, "TIME_HIGH");
        wait_core(200);
        ahb_transfer(0, ADDRESS_TIME, 0, 3'd2, second);
        check(second.data - first.data >= second.start_cycle - first.end_cycle &&
              second.data - first.data <= second.end_cycle - first.start_cycle,
              $sformatf("TIME advanced by %0d over about %0d core cycles", second.data - first.data,
                        second.start_cycle - first.start_cycle));
      end
    endtask

    task test_host();
      ahb_result_t result;
      int baseline;
      int bound;
      longint read_first [$];
      longint read_last [$];
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;
      check_register_access();

      // a bank read with no traffic sets the base time of a read
      ahb_transfer(0, bin_address(0, 1, 5), 0, 3'd2, result);
      baseline = int'(result.end_hclk - result.start_hclk);
      bound = baseline + (40 * 2 * core_half_ps + 2 * HCLK_HALF_PS - 1) / (2 * HCLK_HALF_PS) + 2;
      note($sformatf("idle bank read takes %0d hclk cycles, bound under traffic %0d", baseline, bound));

      // lane 0 runs slightly fast so that its FIFO keeps a backlog and a bin event leaves every cycle;
      // the other lanes stay quiet, so that the stream shows every one of its events
      fwd_period_ps[0] = 985;
      start_lane(0, 1, 6, 2'd1, 4);
      add_rule(0, RULE_EVERY, lock_word(0) + 8, lock_word(0) + 1000, 1, 21, 2'd1, 0);
      start_lanes(8'b0000_0001);
      wait_word(0, lock_word(0) + 600);

      // bank reads while the lane sends a bin event every cycle
      calibrate_time();
      for (int read = 0; read < 2; read++) begin
        int cycles;
        ahb_transfer(0, read % 2 ? bin_address(0, 0, (read * 17) % 64) : bin_address(0, 1, 5), 0, 3'd2, result);
        cycles = int'(result.end_hclk - result.start_hclk);
        check(result.status == AHB_OKAY, "bank read under traffic not OKAY");
        check(cycles <= bound, $sformatf("bank read under traffic took %0d hclk cycles, bound %0d", cycles, bound));
        read_first.push_back(result.start_cycle + time_offset_high);
        read_last.push_back(result.end_cycle + time_offset_low);
        wait_core(150);
      end
      wait_word(0, lock_word(0) + 1040);
      stop_lanes(8'b0000_0001);
      fwd_period_ps[0] = LINE_PERIOD_PS;
      wait_stream_quiet(40);

      // the premise of the bound: the lane's events came every cycle around each read
      for (int r = 0; r < read_first.size(); r++) begin
        int events = 0;
        for (int k = 0; k < seen_events[0].size(); k++)
          if (longint'(seen_events[0][k].stamp) >= read_first[r] && longint'(seen_events[0][k].stamp) <= read_last[r])
            events++;
        check(read_last[r] - read_first[r] < 4 || events + 3 >= read_last[r] - read_first[r],
              $sformatf("only %0d events in the %0d cycles of bank read %0d", events, read_last[r] - read_first[r], r));
      end

      for (int lane = 1; lane < 6; lane++) begin
        start_lane(lane, lane != 3, (lane * 5) % 8, 2'(lane), lane == 4 ? 4 : 5);
        if (lane != 4)
          plan_scattered_errors(lane, lock_word(lane) + 5, lock_word(lane) + 1200, 40);
        else
          plan_scattered_errors(lane, lock_word(lane) + 5, lock_word(lane) + 300, 40);
      end
      start_lanes(8'b0011_1111);
      wait_word(1, lock_word(1) + 400);

      // snapshots while counting, one of them followed by a clear
      for (int k = 0; k < 6; k++) begin
        read_counts(1 + k % 3, 0, k == 0 ? 3'b111 : 3'b000);
        wait_core($urandom_range(20, 60));
      end
      read_counts(2, 0, 3'b000, 4'b0011);
      wait_core(120);
      read_counts(2, 0, 3'b000);

      // snapshot and clear in one write, at several offsets to the words; each checked on a drained stream
      for (int trial = 0; trial < 3; trial++) begin
        wait_core(40 + 17 * trial);
        #(0.25 * trial);
        read_counts(2, 0, 3'b000, 4'b0011);
        wait_core(100);
        checkpoint(8'b0000_0100, 0, -1, $sformatf("snapshot and clear %0d", trial));
        start_lanes(8'b0000_0100);
      end

      // threshold writes while locked keep the lock; a configuration write drops it
      write_thresholds(5, 20, 3000);
      wait_core(100);
      write_config(4, config_value(1, 1, 5), 0);
      wait_core(200);
      read_counts(4, 0, 3'b000);

      wait_word(1, lock_word(1) + 1250);
      checkpoint(8'b0011_1111, 1, 0, "host reads");
    endtask

    task read_ring(int entry, output bit [63:0] value);
      bit [31:0] low;
      bit [31:0] high;
      reg_read(ring_address(entry % 1024), low);
      reg_read(ring_address(entry % 1024) + 16'd4, high);
      value = {high, low};
    endtask

    function bit record_is_event(bit [63:0] raw, lane_event_t expected, int lane);
      event_record_t record = unpack_record(raw);
      return record.lane == lane && events_match(expected, record);
    endfunction

    task test_ring();
      bit [31:0] value;
      bit [63:0] entry;
      int arm_events [LANES];
      int arm_pointer;
      int trigger_index;
      int write_pointer;
      int base_drops [LANES];
      power_on(0);
      ready_percent = 100;
      for (int lane = 0; lane < 6; lane++)
        start_lane(lane, 1, 4 + lane % 4, 2'(lane), 4);
      start_lanes(8'b0011_1111);
      for (int lane = 0; lane < 6; lane++)
        wait_word(lane, lock_word(lane) + 30);

      // capture: trigger on a loss of lock of lane 2, five records after it
      reg_write(ADDRESS_RING_CONTROL, 32'h0005_0404);
      reg_write(ADDRESS_RING_COMMAND, 32'h1);
      reg_read(ADDRESS_RING_STATUS, value);
      check(value[1:0] == 2'b00, $sformatf("RING_STATUS 0x%0h after arming: triggered or frozen", value));
      arm_pointer = value[25:16];
      for (int lane = 0; lane < 4; lane++)
        arm_events[lane] = candidates[lane][0].events.size();
      for (int lane = 0; lane < 2; lane++)
        add_rule(lane, RULE_EVERY, next_word(lane) + 6, next_word(lane) + 260, 3 + lane, 11 + lane, 2'(lane + 1), 0);
      wait_core(40);
      stop_lanes(8'b0000_0100);
      lane_command(2, 4'b1000, 1);
      start_lanes(8'b0000_0100);
      wait_core(150);
      reg_read(ADDRESS_RING_STATUS, value);
      check(value[1:0] == 2'b11, $sformatf("RING_STATUS 0x%0h: not triggered and frozen", value));
      trigger_index = value[11:2];
      write_pointer = value[25:16];
      check_value(write_pointer, (trigger_index + 6) % 1024, "write pointer after the trigger and five records");
      for (int lane = 0; lane < 2; lane++) begin
        reg_read(ADDRESS_RING_DROPS + 16'(4 * lane), value);
        base_drops[lane] = value;
      end
      wait_core(100);
      reg_read(ADDRESS_RING_STATUS, value);
      check_value(value[25:16], write_pointer, "write pointer of a frozen ring");
      for (int lane = 0; lane < 2; lane++)
        check_drops(lane, base_drops[lane]);
      for (int lane = 0; lane < 4; lane++)
        drain_ready(lane);
      begin
        int next_event [LANES];
        int count = (write_pointer - arm_pointer + 1024) % 1024;
        for (int lane = 0; lane < 4; lane++)
          next_event[lane] = arm_events[lane];
        check(count > 6 && count < 200, $sformatf("%0d records between arming and the freeze", count));
        for (int k = 0; k < count && k < 200; k++) begin
          int index = (arm_pointer + k) % 1024;
          event_record_t record;
          read_ring(index, entry);
          record = unpack_record(entry);
          if (index == trigger_index)
            check(record.lane == 2 && record.kind == KIND_LOSS && record.bin == CAUSE_RESTART,
                  $sformatf("trigger record 0x%016h is not lane 2's loss of lock", entry));
          else if (k < (trigger_index - arm_pointer + 1024) % 1024)
            check(!(record.lane == 2 && record.kind == KIND_LOSS),
                  $sformatf("record %0d, 0x%016h, should have been the trigger", index, entry));
          if (record.lane >= 4 || next_event[record.lane] >= candidates[record.lane][0].events.size()) begin
            fail($sformatf("ring entry %0d holds 0x%016h, not an event of the lanes in use", index, entry));
            continue;
          end
          check(record_is_event(entry, candidates[record.lane][0].events[next_event[record.lane]], record.lane),
                $sformatf("ring entry %0d 0x%016h: lane %0d expected %s", index, entry, record.lane,
                          lane_event_text(candidates[record.lane][0].events[next_event[record.lane]])));
          next_event[record.lane]++;
        end
      end

      // held high words: one register per kind
      begin
        bit [63:0] trigger_record;
        bit [63:0] next_record;
        bit [31:0] high;
        read_ring(trigger_index, trigger_record);
        read_ring(trigger_index + 1, next_record);
        reg_read(ring_address(trigger_index), value);
        reg_read(bin_address(0, 1, 5), value);
        reg_read(ADDRESS_TIME, value);
        reg_read(ring_address(trigger_index) + 16'd4, high);
        check_value(high, trigger_record[63:32], "ring high word after bin and TIME reads");
        reg_read(ring_address(trigger_index + 1), value);
        reg_read(ring_address(trigger_index) + 16'd4, high);
        check_value(high, next_record[63:32], "ring high word replaced by a newer ring read");
      end

      // a trigger command, then three records
      clear_plans(0);
      add_rule(0, RULE_EVERY, next_word(0) + 4, next_word(0) + 300, 5, 33, 2'd1, 0);
      reg_write(ADDRESS_RING_CONTROL, 32'h0003_0000);
      reg_write(ADDRESS_RING_COMMAND, 32'h1);
      reg_read(ADDRESS_RING_STATUS, value);
      check(value[1:0] == 2'b00, $sformatf("RING_STATUS 0x%0h after arming again", value));
      reg_write(ADDRESS_RING_COMMAND, 32'h2);
      wait_core(100);
      reg_read(ADDRESS_RING_STATUS, value);
      check(value[1:0] == 2'b11, $sformatf("RING_STATUS 0x%0h after a trigger command", value));
      check_value(value[25:16], (value[11:2] + 4) % 1024, "write pointer after a trigger command and three records");

      // arm and trigger in one write
      reg_write(ADDRESS_RING_COMMAND, 32'h3);
      wait_core(100);
      reg_read(ADDRESS_RING_STATUS, value);
      check(value[1:0] == 2'b11, $sformatf("RING_STATUS 0x%0h after arm and trigger in one write", value));
      check_value(value[25:16], (value[11:2] + 4) % 1024, "write pointer after arm and trigger in one write");

      // reads at the write pointer while records arrive, over more than one turn of the ring
      for (int lane = 1; lane < LANES; lane++)
        clear_plans(lane);
      clear_plans(0);
      wait_core(60);
      reg_write(ADDRESS_RING_CONTROL, 32'h0);
      reg_write(ADDRESS_RING_COMMAND, 32'h1);
      drain_ready(0);
      begin
        int first_event;
        int start_pointer;
        int probe_index [$];
        bit [63:0] probe_value [$];
        reg_read(ADDRESS_RING_STATUS, value);
        start_pointer = value[25:16];
        first_event = candidates[0][0].events.size();
        add_rule(0, RULE_EVERY, next_word(0) + 4, next_word(0) + 1110, 1, 29, 2'd3, 0);
        wait_word(0, next_word(0) + 1070);
        for (int probe = 0; probe < 12; probe++) begin
          reg_read(ADDRESS_RING_STATUS, value);
          probe_index.push_back((value[25:16] + probe % 4) % 1024);
          read_ring(probe_index[probe], entry);
          probe_value.push_back(entry);
        end
        clear_plans(0);
        wait_word(0, next_word(0) + 40);
        drain_ready(0);
        foreach (probe_index[p]) begin
          bit found = 0;
          for (int ordinal = (probe_index[p] - start_pointer + 1024) % 1024;
               first_event + ordinal < candidates[0][0].events.size(); ordinal += 1024)
            if (record_is_event(probe_value[p], candidates[0][0].events[first_event + ordinal], 0))
              found = 1;
          check(found, $sformatf("ring entry %0d read at the write pointer holds 0x%016h, no record written there",
                                 probe_index[p], probe_value[p]));
        end
      end

      // stream mode: the mode change empties the ring and clears the trigger, ring commands do nothing
      reg_write(ADDRESS_RING_COMMAND, 32'h3);
      wait_core(60);
      reg_write(ADDRESS_CONTROL, 32'h1);
      reg_read(ADDRESS_RING_STATUS, value);
      check(value[1:0] == 2'b00, $sformatf("RING_STATUS 0x%0h after the change to stream mode", value));
      reg_write(ADDRESS_RING_COMMAND, 32'h3);
      reg_read(ADDRESS_RING_STATUS, value);
      check(value[1:0] == 2'b00, $sformatf("RING_STATUS 0x%0h after ring commands in stream mode", value));
      wait_core(200);
      check(stream_records == 0, $sformatf("%0d records left the stream after the change to stream mode", stream_records));
      reset_events_for_round();
      for (int lane = 0; lane < LANES; lane++) begin
        reg_read(ADDRESS_RING_DROPS + 16'(4 * lane), value);
        base_drops[lane] = value;
      end
      // overload: six lanes with a hit every word against one record a cycle
      for (int lane = 0; lane < 6; lane++)
        add_rule(lane, RULE_EVERY, next_word(lane) + 4, next_word(lane) + 100, 1, 3 * lane, 2'd1, 0);
      wait_word(0, next_word(0) + 120);
      wait_stream_quiet(40);
      for (int lane = 0; lane < 6; lane++) begin
        drain_ready(lane);
        reg_read(ADDRESS_RING_DROPS + 16'(4 * lane), value);
        check(value - base_drops[lane] > 0, $sformatf("lane %0d dropped nothing under overload", lane));
        observe_events(lane, value - base_drops[lane]);
        base_drops[lane] = value;
      end

      // backpressure: one lane below the ring's rate while the sink takes nothing; the ring holds
      // every record, and all leave in order once the sink is ready, the lane still sending
      reset_events_for_round();
      ready_percent = 0;
      add_rule(0, RULE_EVERY, next_word(0) + 4, next_word(0) + 300, 1, 40, 2'd2, 0);
      wait_word(0, next_word(0) + 250);
      ready_percent = 100;
      // the last transfer lies long before the sink turns ready, so quiet is counted from here
      stream_last_transfer = core_cycles;
      wait_word(0, next_word(0) + 70);
      wait_stream_quiet(40);
      drain_ready(0);
      check_drops(0, base_drops[0]);
      observe_events(0, 0);

      // random backpressure without drops
      reset_events_for_round();
      ready_percent = 40;
      for (int lane = 0; lane < 4; lane++)
        add_rule(lane, RULE_EVERY, next_word(lane) + 4, next_word(lane) + 160, 12, 5 * lane + 1, 2'd1, 0);
      wait_word(0, next_word(0) + 180);
      ready_percent = 100;
      checkpoint(8'b0011_1111, 1, -1, "stream backpressure");
      for (int lane = 0; lane < 6; lane++)
        check_drops(lane, base_drops[lane]);
    endtask

    // models take every word the lane has captured, while its stream still runs
    function void drain_ready(int lane);
      while (pending_words[lane].size() > 0)
        feed_one(lane);
    endfunction

    // every domain that a reset clears has its clock running; idle lanes park again after
    task assert_reset(int which, realtime length);
      bit parked [LANES] = fwd_parked;
      for (int lane = 0; lane < LANES; lane++)
        if (which == 0 || which == lane + 2)
          fwd_parked[lane] = 0;
      case (which)
        0: core_rst_n_drive = 0;
        1: hresetn_drive = 0;
        default: fwd_rst_n_drive[which - 2] = 0;
      endcase
      -> pins_changed;
      #(length);
      case (which)
        0: core_rst_n_drive = 1;
        1: hresetn_drive = 1;
        default: fwd_rst_n_drive[which - 2] = 1;
      endcase
      -> pins_changed;
      #(12.0);
      for (int lane = 0; lane < LANES; lane++)
        if (parked[lane] && !lane_active[lane])
          fwd_parked[lane] = 1;
    endtask

    // one transfer with a reset asserted in a given hclk cycle of it
    task reset_trial(int which, int kind, int cycle, int trial);
      ahb_result_t result;
      bit [31:0] value;
      bit [15:0] target = lane_address(6, OFFSET_LOCK_THRESHOLD);
      bit [31:0] old_value = 32'h40 + trial;
      bit [31:0] written = 32'h400 + trial;
      bit [31:0] snapshot_before = 0;
      bit [31:0] global_before [2];
      string what = $sformatf("%s asserted in cycle %0d of a %s", which == 0 ? "core_rst_n" : "hresetn", cycle,
                              kind == 0 ? "register write" : kind == 1 ? "snapshot command" :
                              kind == 2 ? "read" : "GLOBAL_COMMAND snapshot of lanes 0 and 1");
      if (which == 1) begin
        reg_write(target, old_value);
        if (kind == 1) begin
          lane_command(0, 4'b0001, 0);
          reg_read(lane_address(0, OFFSET_BIT_COUNT), snapshot_before);
        end
        if (kind == 3)
          for (int lane = 0; lane < 2; lane++) begin
            lane_command(lane, 4'b0001, 0);
            reg_read(lane_address(lane, OFFSET_BIT_COUNT), global_before[lane]);
          end
      end
      fork
        begin
          if (kind == 0)
            ahb_transfer(1, target, written, 3'd2, result);
          else if (kind == 1)
            ahb_transfer(1, lane_address(0, OFFSET_COMMAND), 32'h1, 3'd2, result);
          else if (kind == 2)
            ahb_transfer(0, ADDRESS_TIME, 0, 3'd2, result);
          else
            ahb_transfer(1, ADDRESS_GLOBAL_COMMAND, 32'h103, 3'd2, result);
        end
        begin
          @(ahb_address_phase);
          repeat (cycle)
            @(posedge hclk);
          #(0.9);
          assert_reset(which, 40.0);
        end
      join
      if (which == 0)
        check(result.status != AHB_RESET && result.status != AHB_TIMEOUT, {what, ": transfer not ended by its answer"});
      else
        check(result.status == AHB_OKAY || result.status == AHB_RESET, {what, ": ERROR without a core reset"});
      wait_bridge(what);
      if (kind == 0) begin
        reg_read(target, value);
        if (which == 0)
          check_value(value, 16, {what, ": LOCK_THRESHOLD after the core reset"});
        else if (result.status == AHB_OKAY)
          check_value(value, written, {what, ": LOCK_THRESHOLD after an OKAY"});
        else
          check(value == old_value || value == written,
                $sformatf("%s: LOCK_THRESHOLD 0x%0h is neither the old 0x%0h nor the written 0x%0h", what, value,
                          old_value, written));
        reg_write(target, written + 32'h100);
        wait_hclk(16);
        reg_expect(target, written + 32'h100, {what, ": a later write stands"});
      end
      if (kind == 1 && which == 1) begin
        bit [31:0] first;
        reg_read(lane_address(0, OFFSET_BIT_COUNT), first);
        if (result.status == AHB_OKAY)
          check(first != snapshot_before, {what, ": OKAY but no snapshot taken"});
        wait_hclk(30);
        reg_expect(lane_address(0, OFFSET_BIT_COUNT), first, {what, ": snapshot taken again later"});
      end

      // both masked lanes take the snapshot or neither does
      if (kind == 3 && which == 1) begin
        bit [31:0] first [2];
        bit taken [2];
        for (int lane = 0; lane < 2; lane++) begin
          reg_read(lane_address(lane, OFFSET_BIT_COUNT), first[lane]);
          taken[lane] = first[lane] != global_before[lane];
        end
        check(taken[0] == taken[1], $sformatf("%s: snapshot taken by lane %0d alone", what, taken[0] ? 0 : 1));
        if (result.status == AHB_OKAY)
          check(taken[0] && taken[1], {what, ": OKAY but no snapshot taken"});
        wait_hclk(30);
        for (int lane = 0; lane < 2; lane++)
          reg_expect(lane_address(lane, OFFSET_BIT_COUNT), first[lane],
                     $sformatf("%s: lane %0d snapshot taken again later", what, lane));
      end
    endtask

    task test_resets();
      ahb_result_t result;
      counter_set_t counts;
      bit [31:0] value;
      int transfer_cycles;
      int loss_index;
      power_on(0);
      check_reset_values("power-on reset");
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;
      for (int lane = 0; lane < 4; lane++) begin
        start_lane(lane, 1, 2 + lane, 2'(lane), 4);
        plan_scattered_errors(lane, lock_word(lane) + 5, lock_word(lane) + 3000, 60);
      end
      start_lanes(8'b0000_1111);
      for (int lane = 0; lane < 4; lane++)
        wait_word(lane, lock_word(lane) + 30);

      // hresetn alone in mid-traffic, then an access in its first cycle after
      reg_write(ADDRESS_RING_CONTROL, 32'h0003_0102);
      write_thresholds(6, 16'h77, 4096);
      #(0.7);
      assert_reset(1, 40.0);
      ahb_transfer(1, lane_address(6, OFFSET_UNLOCK_THRESHOLD), 32'h999, 3'd2, result);
      reg_read(lane_address(6, OFFSET_UNLOCK_THRESHOLD), value);
      while (value != 32'h999 && result.status != AHB_OKAY) begin
        check_value(value, 4096, "UNLOCK_THRESHOLD after an ERROR in the first cycle after hresetn");
        ahb_transfer(1, lane_address(6, OFFSET_UNLOCK_THRESHOLD), 32'h999, 3'd2, result);
        reg_read(lane_address(6, OFFSET_UNLOCK_THRESHOLD), value);
      end
      check_value(value, 32'h999, "UNLOCK_THRESHOLD written in the first cycle after hresetn");
      write_thresholds(6, 16'h77, 32'h999);
      reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after hresetn");
      reg_expect(ADDRESS_RING_CONTROL, 32'h0003_0102, "RING_CONTROL after hresetn");
      reg_expect(lane_address(6, OFFSET_LOCK_THRESHOLD), 32'h77, "LOCK_THRESHOLD after hresetn");
      reg_read(ADDRESS_STATUS, value);
      check_value(value[3:0], 4'hF, "lanes locked through hresetn");

      // one forwarded-side reset alone in mid-traffic
      // The snapshot is commanded while fwd_rst_n_1 is held, so that it lands after the flush has frozen the
      // counts and before the lane locks again and counts on, which the model follows only after the resync.
      loss_index = seen_events[1].size();
      windowed_action(1, ACTION_CAUSE, CAUSE_FLUSH, 0, gen_symbols[1], gen_symbols[1] + 24 * LINE_SYMBOLS, 1);
      fork
        assert_reset(3, 20.0);
        lane_command(1, 4'b0001, 0);
      join
      ahb_transfer(0, lane_address(1, OFFSET_CONFIG), 0, 3'd2, result);
      check(result.status == AHB_OKAY && result.data == lane_config[1], "lane access in the first cycle after fwd_rst_n_1");
      read_snapshot(1, 0, 3'b000, counts);
      wait_core(400);
      expect_relock(1, loss_index, "fwd_rst_n_1 alone");
      checkpoint(8'b0000_1101, 1, 0, "hresetn and fwd_rst_n_1 in mid-traffic");
      resync_lane(1, "fwd_rst_n_1");

      // core_rst_n alone in mid-traffic
      start_lanes(8'b0000_1111);
      wait_core(200);
      fork
        assert_reset(0, 40.0);
        begin
          #(5.0);
          stop_lanes(8'b0000_1111, 0);
        end
        begin
          #(10.0);
          ahb_transfer(0, ADDRESS_ID, 0, 3'd2, result);
          check(result.status == AHB_ERROR, $sformatf("transfer during core reset answered %0d, expected ERROR", result.status));
        end
      join
      begin
        int records_before = stream_records;
        ahb_transfer(1, lane_address(5, OFFSET_LOCK_THRESHOLD), 32'h55, 3'd2, result);
        reg_read(lane_address(5, OFFSET_LOCK_THRESHOLD), value);
        if (result.status == AHB_OKAY)
          check_value(value, 32'h55, "LOCK_THRESHOLD after an OKAY in the first cycle after core_rst_n");
        else
          check(result.status == AHB_ERROR && (value == 16 || result.status == AHB_OKAY),
                $sformatf("first write after core_rst_n: response %0d, LOCK_THRESHOLD 0x%0h", result.status, value));
        reg_write(lane_address(5, OFFSET_LOCK_THRESHOLD), 32'h10);
        reset_bench_state();
        check_reset_values("core reset in mid-traffic");
        check(stream_records == records_before, "records left the stream after the core reset");
      end

      // each reset at its minimum length alone and all together, lanes 0 and 1 locked before each
      reg_write(ADDRESS_CONTROL, 32'h1);
      for (int lane = 0; lane < 2; lane++)
        start_lane(lane, 1, 6 - lane, 2'(lane), 4);
      start_lanes(8'b0000_0011);
      wait_word(0, lock_word(0) + 10);
      wait_word(1, lock_word(1) + 10);
      for (int which = 0; which < 4; which++) begin
        stop_lanes(8'b0000_0011);
        wait_core(30);
        settle_stop(0);
        settle_stop(1);
        case (which)
          0: assert_reset(0, 40.0);
          1: assert_reset(1, 40.0);
          2: assert_reset(2, 20.0);
          default: fork
            assert_reset(0, 40.0);
            assert_reset(1, 40.0);
            assert_reset(2, 20.0);
            assert_reset(3, 20.0);
          join
        endcase
        wait_bridge($sformatf("minimum-length reset %0d", which));
        if (which == 0 || which == 3) begin
          reset_bench_state();
          check_reset_values($sformatf("minimum-length reset %0d", which));
          reg_write(ADDRESS_CONTROL, 32'h1);
          for (int lane = 0; lane < 2; lane++)
            start_lane(lane, 1, 6 - lane, 2'(lane), 4);
        end
        else begin
          if (which == 2)
            exact_action(0, ACTION_CAUSE, CAUSE_FLUSH, 0);
          reg_read(ADDRESS_STATUS, value);
          check_value(value[1:0], which == 1 ? 2'b11 : 2'b10, $sformatf("STATUS after minimum-length reset %0d", which));
        end
        plan_error(0, next_word(0) + 26, 7, 2'd1);
        start_lanes(8'b0000_0011);
        wait_word(0, next_word(0) + 40);
        if (which >= 2)
          checkpoint(8'b0000_0011, 1, 0, $sformatf("after minimum-length reset %0d", which));
      end

      // each reset in each cycle of a transfer
      ahb_transfer(1, lane_address(6, OFFSET_LOCK_THRESHOLD), 32'h33, 3'd2, result);
      transfer_cycles = int'(result.end_hclk - result.start_hclk);
      note($sformatf("a register write takes %0d hclk cycles", transfer_cycles));
      reg_write(ADDRESS_CONTROL, 32'h1);
      start_lane(0, 1, 6, 2'd0, 4);
      start_lane(1, 1, 5, 2'd1, 4);
      start_lanes(8'b0000_0011);
      wait_word(0, lock_word(0) + 10);
      wait_word(1, lock_word(1) + 10);
      begin
        int trial = 0;
        for (int kind = 0; kind < 4; kind++)
          for (int cycle = kind == 2; cycle <= transfer_cycles + 1; cycle += kind == 0 ? 1 : 2)
            reset_trial(1, kind, cycle, trial++);
        stop_lanes(8'b0000_0011, 0);
        for (int cycle = 0; cycle <= transfer_cycles + 1; cycle++)
          reset_trial(0, 0, cycle, trial++);
      end
      reset_bench_state();
    endtask

    task test_random();
      power_on(1);
      check_reset_values("minimum-length resets from a random state");
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 90;
      for (int lane = 0; lane < 4; lane++) begin
        start_lane(lane, lane[0], 3 * lane + 1, 2'(lane), 4);
        plan_scattered_errors(lane, lock_word(lane) + 5, lock_word(lane) + 300, 40);
      end
      start_lanes(8'b0000_1111);
      for (int lane = 0; lane < 4; lane++)
        wait_word(lane, lock_word(lane) + 320);
      checkpoint(8'b0000_1111, 1, 0, "after a random start");
    endtask

    // A window of 1,024 dead words takes every hypothesis to the ceiling of 65,535 errors, so the search
    // ends with no winner and starts again at round 0. A clean stream of choice 0 that follows must then
    // wait for the next window, where a search that took choice 0 as its winner would lock on it at once.
    task test_dead_line_winner();
      longint live_word;
      // the forwarded clocks run through the reset, also when an earlier test parked them
      foreach (fwd_parked[lane])
        fwd_parked[lane] = 0;
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;
      start_lane(0, 1, 0, 2'd0, 10);
      set_constant(0, 2'd0);
      start_lanes(8'b0000_0001);

      // the model settles the restart on the dead line, 85 words behind the stream
      live_word = lock_word(0) + 100;
      wait_word(0, live_word);
      transmitter[0].constant_mode = 0;
      wait_word(0, live_word + 40);
      checkpoint(8'b0000_0001, 1, 0, "a clean stream after a window of dead words");
      check(candidates[0][0].searches_without_winner == 1 && !candidates[0][0].locked,
            "lane 0: the model did not end its dead window without a winner");
    endtask

    // Host reads of a bank whose lane sends a bin event with every word make the bank ask for bubbles. The
    // forwarded clock runs just below the lane's rate, so each bubble leaves a backlog that drains over about
    // 740 cycles, and later bubbles meet the gearbox at fills of 96 and 112 symbols, where its last two slots
    // hold data. Lane 5 runs it, since the mutant check's draw at the top fell on that lane's gearbox.
    task test_full_gearbox();
      ahb_result_t result;
      longint read_first [$];
      longint read_last [$];
      // the forwarded clocks run through the reset, also when an earlier test parked them
      foreach (fwd_parked[lane])
        fwd_parked[lane] = 0;
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;
      fwd_period_ps[5] = 988;
      start_lane(5, 0, 5, 2'd2, 4);
      add_rule(5, RULE_EVERY, lock_word(5) + 8, lock_word(5) + 20000, 1, 47, 2'd1, 0);
      start_lanes(8'b0010_0000);
      wait_word(5, lock_word(5) + 200);
      calibrate_time();

      // Each bubble adds three quarters of a word to the FIFO's backlog, and the growing spacing lets it drain
      // short of an overflow.
      for (int read = 0; read < 10; read++) begin
        ahb_transfer(0, bin_address(5, read % 2, (read * 23) % 64), 0, 3'd2, result);
        check(result.status == AHB_OKAY, "bank read under traffic not OKAY");
        read_first.push_back(result.start_cycle + time_offset_high);
        read_last.push_back(result.end_cycle + time_offset_low);
        wait_core(300 + 40 * read);
      end
      stop_lanes(8'b0010_0000);
      fwd_period_ps[5] = LINE_PERIOD_PS;
      wait_stream_quiet(40);

      // the premise: bin events every cycle around each read
      for (int r = 0; r < read_first.size(); r++) begin
        int events = 0;
        foreach (seen_events[5][k])
          if (longint'(seen_events[5][k].stamp) >= read_first[r] && longint'(seen_events[5][k].stamp) <= read_last[r])
            events++;
        check(read_last[r] - read_first[r] < 4 || events + 3 >= read_last[r] - read_first[r],
              $sformatf("only %0d events in the %0d cycles of bank read %0d", events, read_last[r] - read_first[r], r));
      end
      checkpoint(8'b0010_0000, 1, 0, "bubbles at every gearbox fill");
    endtask

    // A hand-over window of 65,536 words, the shortest that uses bit 15 of the word count, with an error in
    // every word. The search starts again at round 0 when the window ends, so the clean words after it find no
    // winner to hand over to. The run takes 98 us, which is why the sign-off does not list it.
    task test_long_handover();
      longint last_error;
      watchdog_ns = $realtime + 150000.0;
      // the forwarded clocks run through the reset, also when an earlier test parked them
      foreach (fwd_parked[lane])
        fwd_parked[lane] = 0;
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;
      fwd_period_ps[0] = 990;
      start_lane(0, 1, 4, 2'd1, 16);
      last_error = lock_word(0) + 65536 + 8;
      add_rule(0, RULE_EVERY, lock_word(0), last_error, 1, 47, 2'd1, 0);
      start_lanes(8'b0000_0001);
      wait_word(0, last_error + 40);
      checkpoint(8'b0000_0001, 1, 0, "a hand-over window of 65,536 words");
      fwd_period_ps[0] = LINE_PERIOD_PS;
      check(candidates[0][0].missed_handovers == 1 && !candidates[0][0].locked,
            "lane 0: the model did not miss the hand-over of its 65,536-word window");
    endtask

    // A forwarded clock faster than the lane's check rate makes the input FIFO drop a word every few hundred core
    // cycles. A drop while locked is a loss of lock with cause 2, and a drop while unlocked restarts the search, so
    // that no lock is taken ahead of a dropped word: an error-free line gives no bin event and counts no error. The
    // bench does not know which words the FIFO drops, so this run checks the lane's events and counts alone and
    // leaves the model aside.
    task test_overflow_search();
      int kinds [4] = '{0, 0, 0, 0};
      int overflow_losses = 0;
      bit [15:0] offsets [3] = '{OFFSET_BIT_COUNT, OFFSET_BIT_ERRORS, OFFSET_SYMBOL_ERRORS};
      bit [63:0] counts [3];
      // the forwarded clocks run through the reset, also when an earlier test parked them
      foreach (fwd_parked[lane])
        fwd_parked[lane] = 0;
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;
      for (int lane = 0; lane < 2; lane++)
        start_lane(lane, lane[0], 3 + 3 * lane, 2'(lane + 1), 4);
      start_lanes(8'b0000_0011);
      for (int lane = 0; lane < 2; lane++)
        wait_word(lane, lock_word(lane) + 20);
      // A drop comes every 22 to 231 core cycles. The period steps through the range, so that drops meet the
      // search in each of its phases.
      for (int step = 0; step < 9; step++) begin
        fwd_period_ps[0] = 930 + 6 * step;
        fwd_period_ps[1] = 933 + 6 * step;
        wait_core(1500);
      end
      stop_lanes(8'b0000_0011);
      for (int lane = 0; lane < 2; lane++)
        fwd_period_ps[lane] = LINE_PERIOD_PS + (lane % 3) - 1;
      wait_core(300);
      wait_stream_quiet(40);
      for (int lane = 0; lane < 2; lane++) begin
        kinds = '{0, 0, 0, 0};
        overflow_losses = 0;
        foreach (seen_events[lane][k]) begin
          kinds[seen_events[lane][k].kind]++;
          if (seen_events[lane][k].kind == KIND_LOSS && seen_events[lane][k].bin == CAUSE_OVERFLOW)
            overflow_losses++;
          if (seen_events[lane][k].kind == KIND_BIN && kinds[KIND_BIN] == 1)
            fail($sformatf("lane %0d: a bin event at stamp %0d on an error-free line with dropped words", lane,
                           seen_events[lane][k].stamp));
        end
        note($sformatf("lane %0d: %0d locks, %0d losses of lock (%0d to overflows), %0d overflow events, %0d bin events",
                       lane, kinds[KIND_LOCK], kinds[KIND_LOSS], overflow_losses, kinds[KIND_OVERFLOW], kinds[KIND_BIN]));
        // the premise: drops came both while locked and while unlocked, and the lane locked again after them
        check(overflow_losses >= 2 && kinds[KIND_OVERFLOW] >= 2 && kinds[KIND_LOCK] >= 3,
              $sformatf("lane %0d: too few drops while locked (%0d) or unlocked (%0d), or too few locks (%0d)", lane,
                        overflow_losses, kinds[KIND_OVERFLOW], kinds[KIND_LOCK]));
        check(kinds[KIND_BIN] == 0, $sformatf("lane %0d: %0d bin events on an error-free line", lane, kinds[KIND_BIN]));
        // the counts, read by hand since the model does not follow the dropped words
        reg_write(lane_address(lane, OFFSET_COMMAND), 32'h1);
        wait_core(8);
        for (int k = 0; k < 3; k++) begin
          bit [31:0] low;
          bit [31:0] high;
          reg_read(lane_address(lane, offsets[k]), low);
          reg_read(lane_address(lane, offsets[k] + 16'h4), high);
          counts[k] = {high, low};
        end
        check(counts[0] > 0 && counts[1] == 0 && counts[2] == 0,
              $sformatf("lane %0d: %0d bits, %0d bit errors and %0d symbol errors counted on an error-free line", lane,
                        counts[0], counts[1], counts[2]));
      end
    endtask

    // A snapshot and a counter clear in one command (LANE_COMMAND 0x3), 30 times on each of two lanes with words
    // flowing at the line rate, and the counts of the stopped lanes after them: every check word counted lies either
    // in a snapshot or in the counts after its clear, with its bit and symbol errors. The model takes each command
    // between two check words, where a clear in a word's cycle also lands.
    task test_snapshot_clear();
      // the forwarded clocks run through the reset, also when an earlier test parked them
      foreach (fwd_parked[lane])
        fwd_parked[lane] = 0;
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;
      for (int lane = 0; lane < 2; lane++) begin
        start_lane(lane, lane[0], 2 + 3 * lane, 2'(lane), 4);
        add_rule(lane, RULE_EVERY, lock_word(lane) + 4, lock_word(lane) + 100000, 3 + lane, 11 + 7 * lane,
                 2'(1 + lane), 0);
      end
      start_lanes(8'b0000_0011);
      for (int lane = 0; lane < 2; lane++)
        wait_word(lane, lock_word(lane) + 20);
      // the counts start from a clear on the paused line
      stop_lanes(8'b0000_0011);
      wait_core(48);
      for (int lane = 0; lane < 2; lane++)
        lane_command(lane, 4'b0010, 1);
      start_lanes(8'b0000_0011);
      wait_core(100);
      for (int command = 0; command < 30; command++) begin
        for (int lane = 0; lane < 2; lane++)
          read_counts(lane, 0, 3'b000, 4'b0011);
        wait_core(7 + 5 * (command % 4));
      end
      checkpoint(8'b0000_0011, 1, 0, "snapshot and counter clear in one command");
    endtask

    // With NUM_HYPOTHESES below 8 the search runs several rounds, and LOCK_THRESHOLD is read when the last round
    // ends. The lanes start with a threshold of 0, below which no count lies, and get the value of each trial in the
    // search's second or third round: the first search locks on the line's choice, whichever round tried it. With
    // low values only the line's choice is below the threshold; with high ones wrong choices of later rounds are too.
    task test_threshold_change();
      int values [4] = '{16, 115, 1000, 4000};
      int round_words = 1 + 32;
      check(BUILT_HYPOTHESES < 8, $sformatf("this run needs lanes built with NUM_HYPOTHESES below 8, not %0d",
                                           BUILT_HYPOTHESES));
      // the forwarded clocks run through the reset, also when an earlier test parked them
      foreach (fwd_parked[lane])
        fwd_parked[lane] = 0;
      power_on(0);
      reg_write(ADDRESS_CONTROL, 32'h1);
      ready_percent = 100;
      for (int trial = 0; trial < 4; trial++) begin
        longint search_start [2];
        int rounds = (8 + BUILT_HYPOTHESES - 1) / BUILT_HYPOTHESES;
        for (int lane = 0; lane < 2; lane++) begin
          // lane 0 tries a choice of round 0, lane 1 one of the last round
          int choice = lane == 0 ? trial % 2 : 7 - trial % 2;
          start_lane(lane, trial[1], choice, 2'(trial + lane), 5, 0, 4096);
          search_start[lane] = candidates[lane][0].words;
        end
        start_lanes(8'b0000_0011);
        // round 0 has ended even after a restart that skips 16 core cycles of words, and the last has not
        for (int lane = 0; lane < 2; lane++) begin
          wait_word(lane, search_start[lane] + round_words + 16 + 8 * lane);
          check(next_word(lane) + 8 < search_start[lane] + (rounds - 1) * round_words,
                $sformatf("trial %0d lane %0d: the threshold write comes too late in the search", trial, lane));
          write_thresholds(lane, values[trial], 4096);
        end
        for (int lane = 0; lane < 2; lane++)
          wait_word(lane, search_start[lane] + (rounds + 1) * round_words + 40);
        checkpoint(8'b0000_0011, 1, 0, $sformatf("LOCK_THRESHOLD %0d written in the search", values[trial]));
        for (int lane = 0; lane < 2; lane++) begin
          ed_lane_model model = candidates[lane][0];
          check(model.searches_without_winner == 0 && model.events.size() > 0 && model.events[0].kind == KIND_LOCK &&
                model.events[0].bin == 6'(transmitter[lane].choice),
                $sformatf("trial %0d lane %0d: the model itself did not lock on choice %0d at its first search", trial,
                          lane, transmitter[lane].choice));
        end
        reset_events_for_round();
      end
    endtask

    task finish_run();
      if ($test$plusargs("list_events"))
        for (int lane = 0; lane < LANES; lane++)
          for (int k = 0; k < seen_events[lane].size(); k++)
            $display("  lane %0d record %0d: %s at %0d", lane, k,
                     event_text(seen_events[lane][k].kind, seen_events[lane][k].bin, seen_events[lane][k].interval,
                                seen_events[lane][k].position), seen_events[lane][k].stamp);
      note($sformatf("%0d checks, %0d failed", checks, failures));
      if (failures == 0 && checks > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask
  endclass

  testbench tb = new;

  always @(pins_changed) begin
    core_rst_n = core_rst_n_drive;
    hresetn = hresetn_drive;
    for (int lane = 0; lane < LANES; lane++)
      fwd_rst_n[lane] = fwd_rst_n_drive[lane];
    hsel = hsel_drive;
    haddr = haddr_drive;
    htrans = htrans_drive;
    hwrite = hwrite_drive;
    hsize = hsize_drive;
    hwdata = hwdata_drive;
  end

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.74074;
    // the half period is rounded down to whole picoseconds (740 ps at 1.35 GHz), so that
    // 2,000 core cycles span exactly 592 hclk cycles for the throughput window
    core_half_ps = int'($floor(period_ns * 500.0));
    if (core_half_ps < 1)
      core_half_ps = 1;
  end

  always begin
    #(core_half_ps / 1000.0);
    core_clk = ~core_clk;
  end

  always begin
    #(HCLK_HALF_PS / 1000.0);
    hclk = ~hclk;
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  always @(posedge hclk)
    hclk_cycles <= hclk_cycles + 1;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      fwd_clk[lane] = 0;
      fwd_rst_n[lane] = 0;
      fwd_rst_n_drive[lane] = 0;
      rx_valid[lane] = 0;
      rx_data[lane] = '0;
      fwd_period_ps[lane] = LINE_PERIOD_PS + (lane % 3) - 1;
      fwd_stopped[lane] = 0;
      fwd_parked[lane] = 0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fwd
    initial begin
      #((97 * lane + 31) / 1000.0);
      forever begin
        int high_ps;
        if (fwd_stopped[lane] || fwd_parked[lane]) begin
          fwd_clk[lane] = 0;
          wait (!fwd_stopped[lane] && !fwd_parked[lane]);
        end
        high_ps = fwd_period_ps[lane] / 2;
        fwd_clk[lane] = 1;
        #(high_ps / 1000.0);
        fwd_clk[lane] = 0;
        #((fwd_period_ps[lane] - high_ps) / 1000.0);
      end
    end

    initial begin
      forever begin
        @(posedge fwd_clk[lane]);
        tb.capture_edge(lane);
        // words change on the falling edge rather than 150 to 480 ps after the rising one; the
        // capture is the same, and the simulation gains no extra time step per word
        @(negedge fwd_clk[lane]);
        tb.drive_word(lane);
        rx_data[lane] = driven_word[lane];
        rx_valid[lane] = driven_valid[lane];
      end
    end
  end


  initial begin
    static bit held_valid = 0;
    static bit [63:0] held_data = 0;
    for (int lane = 0; lane < LANES; lane++)
      last_stamp[lane] = -1;
    forever begin
      bit valid;
      bit ready;
      bit [63:0] data;
      // the sink samples the port mid-cycle and sets its ready for the coming edge there
      @(negedge core_clk);
      valid = stream_valid;
      data = stream_data;
      stream_ready = $urandom_range(99) < ready_percent;
      ready = stream_ready;
      if (core_rst_n && held_valid && !(valid && data == held_data))
        tb.fail($sformatf("stream record 0x%016h changed or withdrawn before its transfer", held_data));
      if (!core_rst_n)
        held_valid = 0;
      else
        held_valid = valid && !ready;
      held_data = data;
      @(posedge core_clk);
      if (valid && ready && core_rst_n)
        tb.take_record(data);
    end
  end

  // bus trace for debugging, one line per hclk cycle
  initial begin
    if ($test$plusargs("ahb_trace"))
      forever begin
        @(negedge hclk);
        $display("[%0t ps] ahb hsel %0b htrans %0d hwrite %0b haddr %04h hsize %0d hwdata %08h | hreadyout %0b hresp %0b hrdata %08h | resets %0b%0b",
                 $time, hsel, htrans, hwrite, haddr, hsize, hwdata, hreadyout, hresp, hrdata, hresetn, core_rst_n);
      end
  end

  // the port is registered: after the first core edge of a reset it must show no record
  initial begin
    forever begin
      @(negedge core_rst_n);
      @(posedge core_clk);
      @(negedge core_clk);
      while (!core_rst_n) begin
        if (stream_valid !== 1'b0)
          tb.fail("stream_valid is not 0 during core reset");
        @(negedge core_clk);
      end
    end
  end

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_stopped[lane] = 1;
      lane_stop_cycle[lane] = 0;
      timeout_applied[lane] = 1;
      transmitter[lane] = new(1, 0, 0, 31'(lane + 1));
      lane_active[lane] = 0;
      stop_request[lane] = 0;
      driven_valid[lane] = 0;
      driven_word[lane] = '0;
      gen_symbols[lane] = 0;
      gen_origin[lane] = 0;
      gen_aligned[lane] = 1;
      previous_clean[lane] = 0;
    end
  end

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    void'($value$plusargs("seed=%d", seed));
    test_name = name;
    void'($urandom(seed));
    case (name)
      "workload": begin
        keep_clocks = 1;
        tb.test_workload();
      end
      "throughput": tb.test_throughput();
      "choices": tb.test_choices();
      "errors": tb.test_errors();
      "clear": tb.test_clear();
      "loss": tb.test_loss();
      "host": tb.test_host();
      "ring": tb.test_ring();
      "resets": tb.test_resets();
      "random": tb.test_random();
      "corners": begin
        tb.test_dead_line_winner();
        tb.test_full_gearbox();
        tb.test_overflow_search();
        tb.test_snapshot_clear();
      end
      "dead_line_winner": tb.test_dead_line_winner();
      "full_gearbox": tb.test_full_gearbox();
      "long_handover": tb.test_long_handover();
      "global": tb.test_global();
      "overflow_search": tb.test_overflow_search();
      "snapshot_clear": tb.test_snapshot_clear();
      "threshold_change": tb.test_threshold_change();
      default: tb.fail($sformatf("no test named %s", name));
    endcase
    tb.finish_run();
  end

  initial begin
    #(watchdog_ns);
    // a run may set a later end for itself
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    tb.fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    tb.finish_run();
  end

endmodule
