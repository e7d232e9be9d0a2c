`timescale 1ns/1ps

module event_latency_tb;

  localparam int Lanes = 8;

  girona_ed_tb bench ();

  // probes
  logic [Lanes-1:0]            bank_reset_n;
  logic [Lanes-1:0]            bank_clear;
  logic [Lanes-1:0]            lane_event_valid;
  logic [Lanes-1:0][1:0]       lane_event_kind;
  logic [Lanes-1:0][5:0]       lane_event_bin;
  logic [Lanes-1:0][5:0]       lane_event_interval;
  logic [Lanes-1:0][1:0]       write_enable;
  logic [Lanes-1:0][1:0][5:0]  write_address;
  logic [Lanes-1:0][1:0][63:0] write_data;

`define EVENT_LATENCY_PROBES(n) \
  assign bank_reset_n[n] = bench.dut.u_bank_``n.rst_n; \
  assign bank_clear[n] = bench.dut.u_bank_``n.clear; \
  assign lane_event_valid[n] = bench.dut.u_lane_``n.event_valid; \
  assign lane_event_kind[n] = bench.dut.u_lane_``n.event_kind; \
  assign lane_event_bin[n] = bench.dut.u_lane_``n.event_bin; \
  assign lane_event_interval[n] = bench.dut.u_lane_``n.event_interval; \
  assign write_enable[n][0] = bench.dut.u_bank_``n.u_transition_ram.u_macro.wen_in; \
  assign write_address[n][0] = bench.dut.u_bank_``n.u_transition_ram.u_macro.waddr_in; \
  assign write_data[n][0] = bench.dut.u_bank_``n.u_transition_ram.u_macro.wdata_in; \
  assign write_enable[n][1] = bench.dut.u_bank_``n.u_interval_ram.u_macro.wen_in; \
  assign write_address[n][1] = bench.dut.u_bank_``n.u_interval_ram.u_macro.waddr_in; \
  assign write_data[n][1] = bench.dut.u_bank_``n.u_interval_ram.u_macro.wdata_in;

  `EVENT_LATENCY_PROBES(0)
  `EVENT_LATENCY_PROBES(1)
  `EVENT_LATENCY_PROBES(2)
  `EVENT_LATENCY_PROBES(3)
  `EVENT_LATENCY_PROBES(4)
  `EVENT_LATENCY_PROBES(5)
  `EVENT_LATENCY_PROBES(6)
  `EVENT_LATENCY_PROBES(7)

`undef EVENT_LATENCY_PROBES

  // muxed core clock of the lanes and banks
  event_latency_monitor #(.LANES(Lanes)) u_monitor (
    .clk                 (bench.dut.core_clock),
    .bank_reset_n        (bank_reset_n),
    .bank_clear          (bank_clear),
    .lane_event_valid    (lane_event_valid),
    .lane_event_kind     (lane_event_kind),
    .lane_event_bin      (lane_event_bin),
    .lane_event_interval (lane_event_interval),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data)
  );

endmodule
