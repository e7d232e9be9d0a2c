module ed_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:2]  access_address,
  input  logic [31:0]  access_write_data,
  output logic         access_ready,
  output logic         access_done,
  output logic [31:0]  access_read_data,
  output logic [7:0]   cfg_enable,
  output logic [7:0]   cfg_pattern,
  output logic [39:0]  cfg_window_log2,
  output logic [127:0] cfg_lock_threshold,
  output logic [127:0] cfg_unlock_threshold,
  output logic [7:0]   cmd_restart,
  output logic [7:0]   cmd_snapshot,
  output logic [7:0]   cmd_clear,
  output logic [15:0]  cmd_read_select,
  input  logic [7:0]   status_locked,
  input  logic [23:0]  status_choice,
  input  logic [511:0] status_count,
  output logic [7:0]   bank_clear,
  output logic [7:0]   bank_read_request,
  output logic         bank_read_table,
  output logic [5:0]   bank_read_bin,
  input  logic [7:0]   bank_read_done,
  input  logic [511:0] bank_read_data,
  output logic         stream_enable,
  output logic [7:0]   trigger_lanes,
  output logic [3:0]   trigger_kinds,
  output logic [9:0]   post_trigger,
  output logic         ring_arm,
  output logic         ring_trigger,
  input  logic         ring_triggered,
  input  logic         ring_frozen,
  input  logic [9:0]   ring_trigger_index,
  input  logic [9:0]   ring_write_pointer,
  input  logic [127:0] ring_drops,
  input  logic [40:0]  time_count,
  output logic         ring_read_request,
  output logic [9:0]   ring_read_index,
  input  logic         ring_read_done,
  input  logic [63:0]  ring_read_data
);

  localparam logic [31:0] IDENTITY = 32'h4745_4430;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    COUNT_WAIT,
    BANK_WAIT,
    BANK_TAKE,
    BANK_MERGE,
    RING_WAIT
  } state_t;

  state_t       state;
  logic         decoded_write;
  logic [25:0]  decoded_data;
  logic         decoded_global;
  logic         decoded_lane_set;
  logic         decoded_bin;
  logic         decoded_ring;
  logic [2:0]   decoded_lane;
  logic [5:0]   decoded_offset;
  logic [9:0]   decoded_index;
  logic         decoded_table;
  logic         decoded_high;
  logic         is_count;
  logic [1:0]   count_select;
  logic [2:0]   wait_count;
  logic         write_now;
  logic [31:0]  global_word;
  logic [255:0] lane_word;
  logic [31:0]  read_word;
  logic [8:0]   time_high;
  logic [31:0]  bin_high;
  logic [31:0]  ring_high;
  logic [7:0]   lane_locked;
  logic [23:0]  lane_choice;
  logic [511:0] lane_count;
  logic [511:0] bank_data;
  logic [7:0]   lane_select;
  logic [7:0]   high_select;
  logic [255:0] lane_pick;
  logic [31:0]  count_merge;
  logic [31:0]  count_word;
  logic [63:0]  bank_merge;
  logic [63:0]  bank_word;
  logic [7:0]   lane_write;
  logic [3:0]   write_offset;
  logic [15:0]  write_data;
  logic         late_valid;
  logic [2:0]   late_lane;
  logic [1:0]   late_command;

  // lane status registers
  always_ff @(posedge clk) begin
    lane_locked <= status_locked;
    lane_choice <= status_choice;
    lane_count <= status_count;
  end

  // lane select
  // The lanes and banks stand along the whole die, so each lane's word is picked and masked in a register of its
  // own by a decoded one-hot select, and the eight are then merged by an OR in the next cycle. The wire across the
  // die and the merge each get a cycle.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_select[lane] <= decoded_lane == 3'(lane);
      high_select[lane] <= decoded_high;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_pick[32*lane +: 32] <= lane_select[lane] ? lane_word[32*lane +: 32] : '0;
      bank_data[64*lane +: 64] <= lane_select[lane] ? bank_read_data[64*lane +: 64] : '0;
    end
  end

  always_comb begin
    count_merge = '0;
    bank_merge = '0;
    for (int lane = 0; lane < 8; lane++) begin
      count_merge = count_merge | lane_pick[32*lane +: 32];
      bank_merge = bank_merge | bank_data[64*lane +: 64];
    end
  end

  always_ff @(posedge clk) begin
    count_word <= count_merge;
    bank_word <= bank_merge;
  end

  // address decode
  always_ff @(posedge clk) begin
    if (state == IDLE && access_valid) begin
      decoded_write <= access_write;
      decoded_data <= access_write_data[25:0];
      decoded_global <= access_address[15:8] == 8'h00;
      decoded_lane_set <= access_address[15:10] == 6'd0 && access_address[9] != access_address[8];
      decoded_bin <= access_address[15:14] == 2'b10 && !access_address[9];
      decoded_ring <= access_address[15:13] == 3'b010;
      decoded_lane <= access_address[15] ? access_address[13:11] : {access_address[9], access_address[7:6]};
      decoded_offset <= access_address[7:2];
      decoded_index <= access_address[12:3];
      decoded_table <= access_address[10];
      decoded_high <= access_address[2];
    end
  end

  assign is_count = decoded_lane_set && decoded_offset[3:0] >= 4'h6 && decoded_offset[3:0] <= 4'hB;
  assign count_select = 2'(decoded_offset[3:1] - 3'd3);

  // read words
  always_comb begin
    global_word = '0;
    case (decoded_offset)
      6'h00: global_word = IDENTITY;
      6'h01: global_word = {31'd0, stream_enable};
      6'h02: global_word = {24'd0, lane_locked};
      6'h04: global_word = {6'd0, post_trigger, 4'd0, trigger_kinds, trigger_lanes};
      6'h06: global_word = {6'd0, ring_write_pointer, 4'd0, ring_trigger_index, ring_frozen, ring_triggered};
      6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: begin
        global_word = {16'd0, ring_drops[16*decoded_offset[2:0] +: 16]};
      end
      6'h10: global_word = time_count[31:0];
      6'h11: global_word = {23'd0, time_high};
      default: global_word = '0;
    endcase
  end

  always_comb begin
    lane_word = '0;
    for (int lane = 0; lane < 8; lane++) begin
      case (decoded_offset[3:0])
        4'h0: begin
          lane_word[32*lane +: 32] = {23'd0, cfg_window_log2[5*lane +: 5], 2'd0, cfg_pattern[lane], cfg_enable[lane]};
        end
        4'h1: lane_word[32*lane +: 32] = {16'd0, cfg_lock_threshold[16*lane +: 16]};
        4'h2: lane_word[32*lane +: 32] = {16'd0, cfg_unlock_threshold[16*lane +: 16]};
        4'h4: lane_word[32*lane +: 32] = {25'd0, lane_choice[3*lane +: 3], 3'd0, lane_locked[lane]};
        4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB: lane_word[32*lane +: 32] = lane_count[64*lane+32*high_select[lane] +: 32];
        default: lane_word[32*lane +: 32] = '0;
      endcase
    end
  end

  always_comb begin
    if (decoded_global) begin
      read_word = global_word;
    end else if (decoded_bin) begin
      read_word = bin_high;
    end else if (decoded_ring) begin
      read_word = ring_high;
    end else begin
      read_word = '0;
    end
  end

  // access sequence
  assign access_ready = state == IDLE;
  assign write_now = state == EXECUTE && decoded_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_done <= 1'b0;
      wait_count <= '0;
      cmd_read_select <= '0;
      bank_read_request <= '0;
      bank_read_table <= 1'b0;
      bank_read_bin <= '0;
      ring_read_request <= 1'b0;
      ring_read_index <= '0;
      time_high <= '0;
      bin_high <= '0;
      ring_high <= '0;
    end else begin
      access_done <= 1'b0;
      case (state)
        IDLE: begin
          if (access_valid) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (decoded_write) begin
            state <= IDLE;
            access_done <= 1'b1;
          end else if (is_count) begin
            // status_count follows the select two cycles after the lane pin, lane_count one cycle later, and
            // the pick and the merge one more each
            for (int lane = 0; lane < 8; lane++) begin
              if (decoded_lane == 3'(lane)) begin
                cmd_read_select[2*lane +: 2] <= count_select;
              end
            end
            wait_count <= 3'd5;
            state <= COUNT_WAIT;
          end else if (decoded_lane_set) begin
            // lane words take the same pick and merge
            wait_count <= 3'd2;
            state <= COUNT_WAIT;
          end else if (decoded_bin && !decoded_high) begin
            bank_read_request[decoded_lane] <= 1'b1;
            bank_read_table <= decoded_table;
            bank_read_bin <= decoded_index[5:0];
            state <= BANK_WAIT;
          end else if (decoded_ring && !decoded_high) begin
            ring_read_request <= 1'b1;
            ring_read_index <= decoded_index;
            state <= RING_WAIT;
          end else begin
            if (decoded_global && decoded_offset == 6'h10) begin
              time_high <= time_count[40:32];
            end
            state <= IDLE;
            access_done <= 1'b1;
          end
        end
        COUNT_WAIT: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state <= IDLE;
            access_done <= 1'b1;
          end
        end
        BANK_WAIT: begin
          if (bank_read_done[decoded_lane]) begin
            bank_read_request <= '0;
            state <= BANK_TAKE;
          end
        end
        BANK_TAKE: begin
          state <= BANK_MERGE;
        end
        BANK_MERGE: begin
          bin_high <= bank_word[63:32];
          state <= IDLE;
          access_done <= 1'b1;
        end
        RING_WAIT: begin
          if (ring_read_done) begin
            ring_high <= ring_read_data[63:32];
            ring_read_request <= 1'b0;
            state <= IDLE;
            access_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      EXECUTE: access_read_data <= read_word;
      COUNT_WAIT: access_read_data <= count_word;
      BANK_MERGE: access_read_data <= bank_word[31:0];
      RING_WAIT: access_read_data <= ring_read_data[31:0];
      default: ;
    endcase
  end

  // lane write strobes
  // The lane configuration registers stand near their lanes across the die, so a lane write is registered here
  // as a one-hot strobe with its data and reaches them a cycle later.
  always_ff @(posedge clk) begin
    write_offset <= decoded_offset[3:0];
    write_data <= decoded_data[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_write <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_write[lane] <= write_now && decoded_lane_set && decoded_lane == 3'(lane);
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_enable <= 1'b0;
      trigger_lanes <= '0;
      trigger_kinds <= '0;
      post_trigger <= '0;
    end else if (write_now) begin
      if (decoded_global && decoded_offset == 6'h01) begin
        stream_enable <= decoded_data[0];
      end
      if (decoded_global && decoded_offset == 6'h04) begin
        trigger_lanes <= decoded_data[7:0];
        trigger_kinds <= decoded_data[11:8];
        post_trigger <= decoded_data[25:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= '0;
      cfg_pattern <= '1;
      cfg_window_log2 <= {8{5'd10}};
      cfg_lock_threshold <= {8{16'd16}};
      cfg_unlock_threshold <= {8{16'd4096}};
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_write[lane] && write_offset == 4'h0) begin
          cfg_enable[lane] <= write_data[0];
          cfg_pattern[lane] <= write_data[1];
          cfg_window_log2[5*lane +: 5] <= write_data[8:4];
        end
        if (lane_write[lane] && write_offset == 4'h1) begin
          cfg_lock_threshold[16*lane +: 16] <= write_data;
        end
        if (lane_write[lane] && write_offset == 4'h2) begin
          cfg_unlock_threshold[16*lane +: 16] <= write_data;
        end
      end
    end
  end

  // command pulses
  // LANE_COMMAND gives the snapshot and the counter clear in one cycle: the lane's snapshot takes the counts from
  // before that edge's check word, and the clear starts the counts again from that word, so a write of 0x3 loses no
  // word. The bank clear and the restart follow one cycle later. GLOBAL_COMMAND drives the same flops for every lane in its mask, so the
  // masked lanes see their pulses on one and the same edge.
  always_ff @(posedge clk) begin
    late_lane <= decoded_lane;
    late_command <= decoded_data[3:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_snapshot <= '0;
      cmd_clear <= '0;
      cmd_restart <= '0;
      bank_clear <= '0;
      ring_arm <= 1'b0;
      ring_trigger <= 1'b0;
      late_valid <= 1'b0;
    end else begin
      cmd_snapshot <= '0;
      cmd_clear <= '0;
      cmd_restart <= '0;
      bank_clear <= '0;
      ring_arm <= write_now && decoded_global && decoded_offset == 6'h05 && decoded_data[0];
      ring_trigger <= write_now && decoded_global && decoded_offset == 6'h05 && decoded_data[1];
      late_valid <= write_now && decoded_lane_set && decoded_offset[3:0] == 4'h3;
      if (write_now && decoded_lane_set && decoded_offset[3:0] == 4'h3) begin
        cmd_snapshot[decoded_lane] <= decoded_data[0];
        cmd_clear[decoded_lane] <= decoded_data[1];
      end
      if (write_now && decoded_global && decoded_offset == 6'h03) begin
        for (int lane = 0; lane < 8; lane++) begin
          cmd_snapshot[lane] <= decoded_data[lane] && decoded_data[8];
          cmd_clear[lane] <= decoded_data[lane] && decoded_data[9];
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_write[lane] && write_offset == 4'h0) begin
          cmd_restart[lane] <= 1'b1;
        end
      end
      if (late_valid) begin
        bank_clear[late_lane] <= late_command[0];
        cmd_restart[late_lane] <= late_command[1];
      end
    end
  end

endmodule
