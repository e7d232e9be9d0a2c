`timescale 1ns/1ps

module xprop_lane_tb;

  import xprop_pkg::*;

  localparam realtime CoreHalf = 0.37037;
  localparam realtime FwdHalf = 0.60235;
  localparam realtime CoreResetLength = 40.0;
  localparam realtime FwdResetLength = 20.0;
  localparam realtime ResetActed = 10.0;
  localparam int SynchronizerCycles = 4;
  localparam int WindowCycles = 50;

  logic         fwd_clk;
  logic         fwd_rst_n;
  logic [127:0] rx_data;
  logic         rx_valid;
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_enable;
  logic         cfg_pattern;
  logic [4:0]   cfg_window_log2;
  logic [15:0]  cfg_lock_threshold;
  logic [15:0]  cfg_unlock_threshold;
  logic         cmd_restart;
  logic         cmd_snapshot;
  logic         cmd_clear;
  logic         cmd_bubble;
  logic [1:0]   cmd_read_select;
  logic         status_locked;
  logic [2:0]   status_choice;
  logic [63:0]  status_count;
  logic         event_valid;
  logic [1:0]   event_kind;
  logic [5:0]   event_bin;
  logic [5:0]   event_interval;
  logic [5:0]   event_position;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [2:0]   scan_in;
  logic [2:0]   scan_out;

  ed_lane dut (.*);

  bind ICGx1_ASAP7_75t_R xprop_clock_gate_monitor u_xprop_monitor (.*);

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #CoreHalf core_clk = ~core_clk;
  end

  initial begin
    fwd_clk = 1'b0;
    forever #FwdHalf fwd_clk = ~fwd_clk;
  end

  // resets, asserted from the start and released after their minimum length
  initial begin
    core_rst_n = 1'b0;
    #CoreResetLength core_rst_n = 1'b1;
  end

  initial begin
    fwd_rst_n = 1'b0;
    #FwdResetLength fwd_rst_n = 1'b1;
  end

  // idle inputs at the register map's reset values
  initial begin
    rx_data = '0;
    rx_valid = 1'b0;
    cfg_enable = 1'b0;
    cfg_pattern = 1'b1;
    cfg_window_log2 = 5'd10;
    cfg_lock_threshold = 16'd16;
    cfg_unlock_threshold = 16'd4096;
    cmd_restart = 1'b0;
    cmd_snapshot = 1'b0;
    cmd_clear = 1'b0;
    cmd_bubble = 1'b0;
    cmd_read_select = 2'd0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // checks start once the resets have reached every register
  initial begin
    #ResetActed checking = 1'b1;
  end

  // Samples are taken at the falling edge of core_clk, half a cycle away from every register update.
  always @(negedge core_clk) begin
    if (checking) begin
      check("status_locked", 1, status_locked);
      check("status_choice", 3, status_choice);
      check("status_count", 64, status_count);
      check("event_valid", 1, event_valid);
      check("event_kind", 2, event_kind);
      if (event_valid !== 1'b0) begin
        check("event_bin", 6, event_bin);
        check("event_interval", 6, event_interval);
        check("event_position", 6, event_position);
      end
    end
  end

  // window
  initial begin
    #CoreResetLength;
    repeat (SynchronizerCycles + WindowCycles) @(posedge core_clk);
    report("ed_lane");
    $finish;
  end

endmodule
