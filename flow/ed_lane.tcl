set target_utilization 0.66
# placed area over synthesized area with scan flops: the tree, timing repair and taps of the frozen lane, as
# layout R9 measured it (4,949.2 um2 of cells and taps over 4,576.8 um2 synthesized with scan flops; R5 7.1%);
# a lane laid out from other RTL gives its own figure in PLACED_GROWTH
set placed_growth [expr {[info exists ::env(PLACED_GROWTH)] ? $::env(PLACED_GROWTH) : 0.081}]
# core margins: west and east, and south and north, where the pin rows stand at the die's edge
set core_margin 0.54
set core_margin_y 0.27
# the die-area goal of the specification, which bounds the rows the core may take
set die_area_goal 7650.0
set placement_density 0.72

# global routing: M6, the lane's top layer, holds no cell pin, so it keeps less of its capacity back for the
# detailed router than the layers below; at 0.25 one M6 edge stayed over at layout R6
set layer_adjustments {M6 0.15}

# pin plan
set receive_layer M5
set control_layer M5
set scan_layer M4
set supply_pin_layer M6

set receive_west_pins [bus_bits rx_data 64]
set receive_east_pins [lrange [bus_bits rx_data 128] 64 end]
set receive_pins [concat $receive_west_pins fwd_rst_n fwd_clk rx_valid $receive_east_pins]

# the event pins and cmd_bubble stand under the bank logic, east of the bank's memory column
set event_pins [concat event_valid [bus_bits event_kind 2] [bus_bits event_bin 6] [bus_bits event_interval 6] \
  [bus_bits event_position 6] cmd_bubble]
set event_span {9.0 25.0}
set control_west_pins [concat cfg_enable cfg_pattern [bus_bits cfg_window_log2 5] [bus_bits cfg_lock_threshold 16] \
  [bus_bits cfg_unlock_threshold 16] core_rst_n]
set control_east_pins [concat cmd_restart cmd_snapshot cmd_clear [bus_bits cmd_read_select 2] status_locked \
  [bus_bits status_choice 3] [bus_bits status_count 64]]

# The block drives both clock pins from the core clock's trunk (DR-20), so scan_clk stands beside core_clk at the
# north edge's centre. On the west edge, as up to layout R8, its 90 um wire from the trunk reached the pin with a
# 173 ps slew in the block's sign-off, and shift-mode hold into the lanes' configuration pins failed there by up
# to 4.9 ps, while the layout tools' own extraction saw that wire at a third of its delay.
set clock_pins {core_clk scan_clk}
set scan_input_pins [concat scan_en test_mode [bus_bits scan_in 3]]
set scan_output_pins [bus_bits scan_out 3]

# rows above the receive pins that hold the capture flops and their clock
set capture_band_rows 8

# scan chains by clock root
set scan_chains {fwd_clk {0} core_clk {1 2}}

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40

# repair margins; hold inside a lane reads a few ps worse in flat timing than alone
set setup_margin 10
set hold_margin 10
set routed_setup_margin 5
set routed_hold_margin 8
