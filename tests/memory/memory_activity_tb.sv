`timescale 1ns/1ps

// The locked bench with a monitor on each of the 36 memory clock pins, all on the muxed core clock of the banks
// and the ring.
module memory_activity_tb;

  girona_ed_tb bench ();

  // Counting starts two core cycles after the first core clock edge with the core reset asserted, by when every
  // enable and every gate's latch is known. It changes at a falling edge, so that a cycle counts whole or not at all.
  logic [1:0] reset_seen = '0;
  logic       counting;

  always @(negedge bench.dut.core_clock) begin
    if (reset_seen != 2'd3 && (reset_seen != 2'd0 || bench.dut.core_rst_n === 1'b0)) begin
      reset_seen <= reset_seen + 2'd1;
    end
  end

  assign counting = reset_seen == 2'd3;

`define MEMORY_ACTIVITY_FILE(bank, table, read_name, write_name) \
  memory_activity_monitor #(.NAME(read_name)) u_bank_``bank``_``table``_read ( \
    .core_clk   (bench.dut.core_clock), \
    .counting   (counting), \
    .memory_clk (bench.dut.u_bank_``bank.u_``table``_ram.u_macro.rclk), \
    .enable     (bench.dut.u_bank_``bank.u_``table``_ram.u_macro.ren_in) \
  ); \
  memory_activity_monitor #(.NAME(write_name)) u_bank_``bank``_``table``_write ( \
    .core_clk   (bench.dut.core_clock), \
    .counting   (counting), \
    .memory_clk (bench.dut.u_bank_``bank.u_``table``_ram.u_macro.wclk), \
    .enable     (bench.dut.u_bank_``bank.u_``table``_ram.u_macro.wen_in) \
  );

  `MEMORY_ACTIVITY_FILE(0, transition, "u_bank_0.u_transition_ram/rclk", "u_bank_0.u_transition_ram/wclk")
  `MEMORY_ACTIVITY_FILE(0, interval, "u_bank_0.u_interval_ram/rclk", "u_bank_0.u_interval_ram/wclk")
  `MEMORY_ACTIVITY_FILE(1, transition, "u_bank_1.u_transition_ram/rclk", "u_bank_1.u_transition_ram/wclk")
  `MEMORY_ACTIVITY_FILE(1, interval, "u_bank_1.u_interval_ram/rclk", "u_bank_1.u_interval_ram/wclk")
  `MEMORY_ACTIVITY_FILE(2, transition, "u_bank_2.u_transition_ram/rclk", "u_bank_2.u_transition_ram/wclk")
  `MEMORY_ACTIVITY_FILE(2, interval, "u_bank_2.u_interval_ram/rclk", "u_bank_2.u_interval_ram/wclk")
  `MEMORY_ACTIVITY_FILE(3, transition, "u_bank_3.u_transition_ram/rclk", "u_bank_3.u_transition_ram/wclk")
  `MEMORY_ACTIVITY_FILE(3, interval, "u_bank_3.u_interval_ram/rclk", "u_bank_3.u_interval_ram/wclk")
  `MEMORY_ACTIVITY_FILE(4, transition, "u_bank_4.u_transition_ram/rclk", "u_bank_4.u_transition_ram/wclk")
  `MEMORY_ACTIVITY_FILE(4, interval, "u_bank_4.u_interval_ram/rclk", "u_bank_4.u_interval_ram/wclk")
  `MEMORY_ACTIVITY_FILE(5, transition, "u_bank_5.u_transition_ram/rclk", "u_bank_5.u_transition_ram/wclk")
  `MEMORY_ACTIVITY_FILE(5, interval, "u_bank_5.u_interval_ram/rclk", "u_bank_5.u_interval_ram/wclk")
  `MEMORY_ACTIVITY_FILE(6, transition, "u_bank_6.u_transition_ram/rclk", "u_bank_6.u_transition_ram/wclk")
  `MEMORY_ACTIVITY_FILE(6, interval, "u_bank_6.u_interval_ram/rclk", "u_bank_6.u_interval_ram/wclk")
  `MEMORY_ACTIVITY_FILE(7, transition, "u_bank_7.u_transition_ram/rclk", "u_bank_7.u_transition_ram/wclk")
  `MEMORY_ACTIVITY_FILE(7, interval, "u_bank_7.u_interval_ram/rclk", "u_bank_7.u_interval_ram/wclk")

`undef MEMORY_ACTIVITY_FILE

`define MEMORY_ACTIVITY_RAM(ram, name) \
  memory_activity_monitor #(.NAME(name)) u_ring_ram_``ram ( \
    .core_clk   (bench.dut.core_clock), \
    .counting   (counting), \
    .memory_clk (bench.dut.u_ring.u_ram_``ram.u_macro.clk), \
    .enable     (bench.dut.u_ring.u_ram_``ram.u_macro.ce_in) \
  );

  `MEMORY_ACTIVITY_RAM(0, "u_ring.u_ram_0/clk")
  `MEMORY_ACTIVITY_RAM(1, "u_ring.u_ram_1/clk")
  `MEMORY_ACTIVITY_RAM(2, "u_ring.u_ram_2/clk")
  `MEMORY_ACTIVITY_RAM(3, "u_ring.u_ram_3/clk")

`undef MEMORY_ACTIVITY_RAM

endmodule
