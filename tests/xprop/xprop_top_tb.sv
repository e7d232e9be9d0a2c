`timescale 1ns/1ps

module xprop_top_tb;

  import xprop_pkg::*;

  localparam int Lanes = 8;
  localparam realtime CoreHalf = 0.37037;
  localparam realtime FwdHalf = 0.60235;
  localparam realtime HostHalf = 1.25;
  localparam realtime CoreResetLength = 40.0;
  localparam realtime HostResetLength = 40.0;
  localparam realtime FwdResetLength = 20.0;
  localparam realtime ResetActed = 10.0;
  // about four hclk cycles, for the host reset synchronizer and the bridge's handshake back to hclk
  localparam int SynchronizerCycles = 14;
  localparam int WindowCycles = 50;

  logic [Lanes-1:0] fwd_clk;
  logic [Lanes-1:0] fwd_rst_n;
  logic [127:0]     rx_data;
  logic             rx_valid;
  logic             core_clk;
  logic             core_rst_n;
  logic             hclk;
  logic             hresetn;
  logic             hsel;
  logic [15:0]      haddr;
  logic [1:0]       htrans;
  logic             hwrite;
  logic [2:0]       hsize;
  logic [31:0]      hwdata;
  wire              hready;
  wire [31:0]       hrdata;
  wire              hreadyout;
  wire              hresp;
  wire [63:0]       stream_data;
  wire              stream_valid;
  logic             stream_ready;
  logic             scan_clk;
  logic             scan_en;
  logic             test_mode;
  logic [29:0]      scan_in;
  wire [29:0]       scan_out;

  // one slave on the bus, so its own hreadyout returns as hready
  assign hready = hreadyout;

  girona_ed dut (
    .fwd_clk_0    (fwd_clk[0]),
    .fwd_clk_1    (fwd_clk[1]),
    .fwd_clk_2    (fwd_clk[2]),
    .fwd_clk_3    (fwd_clk[3]),
    .fwd_clk_4    (fwd_clk[4]),
    .fwd_clk_5    (fwd_clk[5]),
    .fwd_clk_6    (fwd_clk[6]),
    .fwd_clk_7    (fwd_clk[7]),
    .fwd_rst_n_0  (fwd_rst_n[0]),
    .fwd_rst_n_1  (fwd_rst_n[1]),
    .fwd_rst_n_2  (fwd_rst_n[2]),
    .fwd_rst_n_3  (fwd_rst_n[3]),
    .fwd_rst_n_4  (fwd_rst_n[4]),
    .fwd_rst_n_5  (fwd_rst_n[5]),
    .fwd_rst_n_6  (fwd_rst_n[6]),
    .fwd_rst_n_7  (fwd_rst_n[7]),
    .rx_data_0    (rx_data),
    .rx_data_1    (rx_data),
    .rx_data_2    (rx_data),
    .rx_data_3    (rx_data),
    .rx_data_4    (rx_data),
    .rx_data_5    (rx_data),
    .rx_data_6    (rx_data),
    .rx_data_7    (rx_data),
    .rx_valid_0   (rx_valid),
    .rx_valid_1   (rx_valid),
    .rx_valid_2   (rx_valid),
    .rx_valid_3   (rx_valid),
    .rx_valid_4   (rx_valid),
    .rx_valid_5   (rx_valid),
    .rx_valid_6   (rx_valid),
    .rx_valid_7   (rx_valid),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .stream_data  (stream_data),
    .stream_valid (stream_valid),
    .stream_ready (stream_ready),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  bind ICGx1_ASAP7_75t_R xprop_clock_gate_monitor u_xprop_monitor (.*);
  bind ICGx8DC_ASAP7_75t_L xprop_clock_gate_monitor u_xprop_monitor (.*);

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #CoreHalf core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    forever #HostHalf hclk = ~hclk;
  end

  // The forwarded clocks start a tenth of a period apart, as the lanes' line clocks are not related.
  for (genvar lane = 0; lane < Lanes; lane++) begin : g_fwd_clock
    initial begin
      fwd_clk[lane] = 1'b0;
      #(lane * FwdHalf / 5);
      forever #FwdHalf fwd_clk[lane] = ~fwd_clk[lane];
    end
  end

  // resets, asserted from the start and released after their minimum length
  initial begin
    core_rst_n = 1'b0;
    #CoreResetLength core_rst_n = 1'b1;
  end

  initial begin
    hresetn = 1'b0;
    #HostResetLength hresetn = 1'b1;
  end

  initial begin
    fwd_rst_n = '0;
    #FwdResetLength fwd_rst_n = '1;
  end

  // idle inputs; the sink is not ready, so nothing that the stream holds can drain away
  initial begin
    rx_data = '0;
    rx_valid = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    stream_ready = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // lane pins, as the top drives and reads them
  logic [Lanes-1:0]       lane_status_locked;
  logic [Lanes-1:0][2:0]  lane_status_choice;
  logic [Lanes-1:0][63:0] lane_status_count;
  logic [Lanes-1:0]       lane_event_valid;
  logic [Lanes-1:0][1:0]  lane_event_kind;
  logic [Lanes-1:0][5:0]  lane_event_bin;
  logic [Lanes-1:0][5:0]  lane_event_interval;
  logic [Lanes-1:0][5:0]  lane_event_position;
  logic [Lanes-1:0]       lane_cfg_enable;
  logic [Lanes-1:0]       lane_cfg_pattern;
  logic [Lanes-1:0][4:0]  lane_cfg_window_log2;
  logic [Lanes-1:0][15:0] lane_cfg_lock_threshold;
  logic [Lanes-1:0][15:0] lane_cfg_unlock_threshold;
  logic [Lanes-1:0]       lane_cmd_restart;
  logic [Lanes-1:0]       lane_cmd_snapshot;
  logic [Lanes-1:0]       lane_cmd_clear;
  logic [Lanes-1:0]       lane_cmd_bubble;
  logic [Lanes-1:0][1:0]  lane_cmd_read_select;

`define XPROP_LANE_PINS(n) \
  assign lane_status_locked[n] = dut.u_lane_``n.status_locked; \
  assign lane_status_choice[n] = dut.u_lane_``n.status_choice; \
  assign lane_status_count[n] = dut.u_lane_``n.status_count; \
  assign lane_event_valid[n] = dut.u_lane_``n.event_valid; \
  assign lane_event_kind[n] = dut.u_lane_``n.event_kind; \
  assign lane_event_bin[n] = dut.u_lane_``n.event_bin; \
  assign lane_event_interval[n] = dut.u_lane_``n.event_interval; \
  assign lane_event_position[n] = dut.u_lane_``n.event_position; \
  assign lane_cfg_enable[n] = dut.u_lane_``n.cfg_enable; \
  assign lane_cfg_pattern[n] = dut.u_lane_``n.cfg_pattern; \
  assign lane_cfg_window_log2[n] = dut.u_lane_``n.cfg_window_log2; \
  assign lane_cfg_lock_threshold[n] = dut.u_lane_``n.cfg_lock_threshold; \
  assign lane_cfg_unlock_threshold[n] = dut.u_lane_``n.cfg_unlock_threshold; \
  assign lane_cmd_restart[n] = dut.u_lane_``n.cmd_restart; \
  assign lane_cmd_snapshot[n] = dut.u_lane_``n.cmd_snapshot; \
  assign lane_cmd_clear[n] = dut.u_lane_``n.cmd_clear; \
  assign lane_cmd_bubble[n] = dut.u_lane_``n.cmd_bubble; \
  assign lane_cmd_read_select[n] = dut.u_lane_``n.cmd_read_select;

  `XPROP_LANE_PINS(0)
  `XPROP_LANE_PINS(1)
  `XPROP_LANE_PINS(2)
  `XPROP_LANE_PINS(3)
  `XPROP_LANE_PINS(4)
  `XPROP_LANE_PINS(5)
  `XPROP_LANE_PINS(6)
  `XPROP_LANE_PINS(7)

`undef XPROP_LANE_PINS

  // checks start once the resets have reached every register
  initial begin
    #ResetActed checking = 1'b1;
  end

  // Each domain is sampled at its falling clock edge, half a cycle away from its register updates.
  always @(negedge hclk) begin
    if (checking) begin
      check("hreadyout", 1, hreadyout);
      check("hresp", 1, hresp);
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      check("stream_valid", 1, stream_valid);
      if (stream_valid !== 1'b0) begin
        check("stream_data", 64, stream_data);
      end
      for (int lane = 0; lane < Lanes; lane++) begin
        check($sformatf("u_lane_%0d.status_locked", lane), 1, lane_status_locked[lane]);
        check($sformatf("u_lane_%0d.status_choice", lane), 3, lane_status_choice[lane]);
        check($sformatf("u_lane_%0d.status_count", lane), 64, lane_status_count[lane]);
        check($sformatf("u_lane_%0d.event_valid", lane), 1, lane_event_valid[lane]);
        check($sformatf("u_lane_%0d.event_kind", lane), 2, lane_event_kind[lane]);
        if (lane_event_valid[lane] !== 1'b0) begin
          check($sformatf("u_lane_%0d.event_bin", lane), 6, lane_event_bin[lane]);
          check($sformatf("u_lane_%0d.event_interval", lane), 6, lane_event_interval[lane]);
          check($sformatf("u_lane_%0d.event_position", lane), 6, lane_event_position[lane]);
        end
        check($sformatf("u_lane_%0d.cfg_enable", lane), 1, lane_cfg_enable[lane]);
        check($sformatf("u_lane_%0d.cfg_pattern", lane), 1, lane_cfg_pattern[lane]);
        check($sformatf("u_lane_%0d.cfg_window_log2", lane), 5, lane_cfg_window_log2[lane]);
        check($sformatf("u_lane_%0d.cfg_lock_threshold", lane), 16, lane_cfg_lock_threshold[lane]);
        check($sformatf("u_lane_%0d.cfg_unlock_threshold", lane), 16, lane_cfg_unlock_threshold[lane]);
        check($sformatf("u_lane_%0d.cmd_restart", lane), 1, lane_cmd_restart[lane]);
        check($sformatf("u_lane_%0d.cmd_snapshot", lane), 1, lane_cmd_snapshot[lane]);
        check($sformatf("u_lane_%0d.cmd_clear", lane), 1, lane_cmd_clear[lane]);
        check($sformatf("u_lane_%0d.cmd_bubble", lane), 1, lane_cmd_bubble[lane]);
        check($sformatf("u_lane_%0d.cmd_read_select", lane), 2, lane_cmd_read_select[lane]);
      end
    end
  end

  // window
  initial begin
    #CoreResetLength;
    repeat (SynchronizerCycles + WindowCycles) @(posedge core_clk);
    report("girona_ed");
    $finish;
  end

endmodule
