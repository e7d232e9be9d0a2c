module ed_lane #(
  parameter int NUM_HYPOTHESES = 8
) (
  input  logic         fwd_clk,
  input  logic         fwd_rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_enable,
  input  logic         cfg_pattern,
  input  logic [4:0]   cfg_window_log2,
  input  logic [15:0]  cfg_lock_threshold,
  input  logic [15:0]  cfg_unlock_threshold,
  input  logic         cmd_restart,
  input  logic         cmd_snapshot,
  input  logic         cmd_clear,
  input  logic         cmd_bubble,
  input  logic [1:0]   cmd_read_select,
  output logic         status_locked,
  output logic [2:0]   status_choice,
  output logic [63:0]  status_count,
  output logic         event_valid,
  output logic [1:0]   event_kind,
  output logic [5:0]   event_bin,
  output logic [5:0]   event_interval,
  output logic [5:0]   event_position,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  logic         fwd_clock;
  logic         core_clock;
  logic         lane_rst_n;
  logic         fwd_reset_n;
  logic         core_reset_n;
  logic         fifo_reset_n;
  logic [127:0] capture_data;
  logic         capture_valid;
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_read;
  logic         fifo_flush;
  logic         fifo_overflow;
  logic         word_valid;
  logic [95:0]  word_levels;
  logic         cfg_enable_q;
  logic         cfg_pattern_q;
  logic [4:0]   cfg_window_log2_q;
  logic [15:0]  cfg_lock_threshold_q;
  logic [15:0]  cfg_unlock_threshold_q;
  logic         cmd_restart_q;
  logic         cmd_snapshot_q;
  logic         cmd_clear_q;
  logic         cmd_bubble_q;
  logic [1:0]   cmd_read_select_q;

  // clocks
  ed_clock_mux u_fwd_clock_mux (
    .clk       (fwd_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fwd_clock)
  );

  ed_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  // resets
  // both sides of the fifo take the two pins together, because either reset flushes it
  assign lane_rst_n = fwd_rst_n & core_rst_n;

  ed_reset_sync u_fwd_reset_sync (
    .clk       (fwd_clock),
    .rst_in_n  (lane_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fwd_reset_n)
  );

  ed_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  ed_reset_sync u_fifo_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (lane_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_reset_n)
  );

  // receive path
  ed_capture u_capture (
    .clk      (fwd_clock),
    .rst_n    (fwd_reset_n),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .data     (capture_data),
    .valid    (capture_valid)
  );

  ed_fifo u_fifo (
    .write_clk   (fwd_clock),
    .write_rst_n (fwd_reset_n),
    .write_valid (capture_valid),
    .write_data  (capture_data),
    .read_clk    (core_clock),
    .read_rst_n  (fifo_reset_n),
    .read_enable (fifo_read),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data),
    .flush       (fifo_flush),
    .overflow    (fifo_overflow)
  );

  ed_gearbox u_gearbox (
    .clk         (core_clock),
    .rst_n       (fifo_reset_n),
    .bubble      (cmd_bubble_q),
    .in_valid    (fifo_valid),
    .in_data     (fifo_data),
    .in_accept   (fifo_read),
    .word_valid  (word_valid),
    .word_levels (word_levels)
  );

  // configuration and command inputs
  // the configuration resets to the register map's reset values, so the checker never sees another setting
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      cfg_enable_q <= 1'b0;
      cfg_pattern_q <= 1'b1;
      cfg_window_log2_q <= 5'd10;
      cfg_lock_threshold_q <= 16'd16;
      cfg_unlock_threshold_q <= 16'd4096;
      cmd_restart_q <= 1'b0;
      cmd_snapshot_q <= 1'b0;
      cmd_clear_q <= 1'b0;
      cmd_bubble_q <= 1'b0;
      cmd_read_select_q <= '0;
    end else begin
      cfg_enable_q <= cfg_enable;
      cfg_pattern_q <= cfg_pattern;
      cfg_window_log2_q <= cfg_window_log2;
      cfg_lock_threshold_q <= cfg_lock_threshold;
      cfg_unlock_threshold_q <= cfg_unlock_threshold;
      cmd_restart_q <= cmd_restart;
      cmd_snapshot_q <= cmd_snapshot;
      cmd_clear_q <= cmd_clear;
      cmd_bubble_q <= cmd_bubble;
      cmd_read_select_q <= cmd_read_select;
    end
  end

  // checker
  ed_checker #(
    .NUM_HYPOTHESES (NUM_HYPOTHESES)
  ) u_checker (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .word_valid           (word_valid),
    .word_levels          (word_levels),
    .flush                (fifo_flush),
    .overflow             (fifo_overflow),
    .cfg_enable           (cfg_enable_q),
    .cfg_pattern          (cfg_pattern_q),
    .cfg_window_log2      (cfg_window_log2_q),
    .cfg_lock_threshold   (cfg_lock_threshold_q),
    .cfg_unlock_threshold (cfg_unlock_threshold_q),
    .cmd_restart          (cmd_restart_q),
    .cmd_snapshot         (cmd_snapshot_q),
    .cmd_clear            (cmd_clear_q),
    .cmd_read_select      (cmd_read_select_q),
    .status_locked        (status_locked),
    .status_choice        (status_choice),
    .status_count         (status_count),
    .event_valid          (event_valid),
    .event_kind           (event_kind),
    .event_bin            (event_bin),
    .event_interval       (event_interval),
    .event_position       (event_position)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
