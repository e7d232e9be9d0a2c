module girona_ed (
  input  logic         fwd_clk_0,
  input  logic         fwd_clk_1,
  input  logic         fwd_clk_2,
  input  logic         fwd_clk_3,
  input  logic         fwd_clk_4,
  input  logic         fwd_clk_5,
  input  logic         fwd_clk_6,
  input  logic         fwd_clk_7,
  input  logic         fwd_rst_n_0,
  input  logic         fwd_rst_n_1,
  input  logic         fwd_rst_n_2,
  input  logic         fwd_rst_n_3,
  input  logic         fwd_rst_n_4,
  input  logic         fwd_rst_n_5,
  input  logic         fwd_rst_n_6,
  input  logic         fwd_rst_n_7,
  input  logic [127:0] rx_data_0,
  input  logic [127:0] rx_data_1,
  input  logic [127:0] rx_data_2,
  input  logic [127:0] rx_data_3,
  input  logic [127:0] rx_data_4,
  input  logic [127:0] rx_data_5,
  input  logic [127:0] rx_data_6,
  input  logic [127:0] rx_data_7,
  input  logic         rx_valid_0,
  input  logic         rx_valid_1,
  input  logic         rx_valid_2,
  input  logic         rx_valid_3,
  input  logic         rx_valid_4,
  input  logic         rx_valid_5,
  input  logic         rx_valid_6,
  input  logic         rx_valid_7,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [63:0]  stream_data,
  output logic         stream_valid,
  input  logic         stream_ready,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [29:0]  scan_in,
  output logic [29:0]  scan_out
);

  logic         core_clock;
  logic         host_clock;
  logic         core_reset_n;
  logic         host_reset_n;
  logic [7:0]   cfg_enable;
  logic [7:0]   cfg_pattern;
  logic [39:0]  cfg_window_log2;
  logic [127:0] cfg_lock_threshold;
  logic [127:0] cfg_unlock_threshold;
  logic [7:0]   cmd_restart;
  logic [7:0]   cmd_snapshot;
  logic [7:0]   cmd_clear;
  logic [7:0]   cmd_bubble;
  logic [15:0]  cmd_read_select;
  logic [7:0]   status_locked;
  logic [23:0]  status_choice;
  logic [511:0] status_count;
  logic [7:0]   event_valid;
  logic [15:0]  event_kind;
  logic [47:0]  event_bin;
  logic [47:0]  event_interval;
  logic [47:0]  event_position;
  logic [7:0]   bank_clear;
  logic [7:0]   bank_read_request;
  logic         bank_read_table;
  logic [5:0]   bank_read_bin;
  logic [7:0]   bank_read_done;
  logic [511:0] bank_read_data;
  logic         stream_enable;
  logic [7:0]   trigger_lanes;
  logic [3:0]   trigger_kinds;
  logic [9:0]   post_trigger;
  logic         ring_arm;
  logic         ring_trigger;
  logic         ring_triggered;
  logic         ring_frozen;
  logic [9:0]   ring_trigger_index;
  logic [9:0]   ring_write_pointer;
  logic [127:0] ring_drops;
  logic [40:0]  time_count;
  logic         ring_read_request;
  logic [9:0]   ring_read_index;
  logic         ring_read_done;
  logic [63:0]  ring_read_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_record;
  logic         ring_out_ready;
  logic         bridge_start;
  logic         bridge_write;
  logic [15:2]  bridge_address;
  logic [31:0]  bridge_write_data;
  logic         bridge_up;
  logic         bridge_idle;
  logic         bridge_done;
  logic [31:0]  bridge_read_data;
  logic         access_valid;
  logic         access_write;
  logic [15:2]  access_address;
  logic [31:0]  access_write_data;
  logic         access_ready;
  logic         access_done;
  logic [31:0]  access_read_data;

  // clocks and resets of the top
  ed_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  ed_clock_mux u_hclk_clock_mux (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (host_clock)
  );

  ed_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  ed_reset_sync u_hreset_sync (
    .clk       (host_clock),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (host_reset_n)
  );

  // lanes
  // Both clock pins of every lane take the top's muxed core clock, so that in shift mode the lanes shift on the
  // same trunk as the top's own registers instead of on a scan clock net of their own.
  ed_lane u_lane_0 (
    .fwd_clk              (fwd_clk_0),
    .fwd_rst_n            (fwd_rst_n_0),
    .rx_data              (rx_data_0),
    .rx_valid             (rx_valid_0),
    .core_clk             (core_clock),
    .core_rst_n           (core_rst_n),
    .cfg_enable           (cfg_enable[0]),
    .cfg_pattern          (cfg_pattern[0]),
    .cfg_window_log2      (cfg_window_log2[4:0]),
    .cfg_lock_threshold   (cfg_lock_threshold[15:0]),
    .cfg_unlock_threshold (cfg_unlock_threshold[15:0]),
    .cmd_restart          (cmd_restart[0]),
    .cmd_snapshot         (cmd_snapshot[0]),
    .cmd_clear            (cmd_clear[0]),
    .cmd_bubble           (cmd_bubble[0]),
    .cmd_read_select      (cmd_read_select[1:0]),
    .status_locked        (status_locked[0]),
    .status_choice        (status_choice[2:0]),
    .status_count         (status_count[63:0]),
    .event_valid          (event_valid[0]),
    .event_kind           (event_kind[1:0]),
    .event_bin            (event_bin[5:0]),
    .event_interval       (event_interval[5:0]),
    .event_position       (event_position[5:0]),
    .scan_clk             (core_clock),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[2:0]),
    .scan_out             (scan_out[2:0])
  );

  ed_lane u_lane_1 (
    .fwd_clk              (fwd_clk_1),
    .fwd_rst_n            (fwd_rst_n_1),
    .rx_data              (rx_data_1),
    .rx_valid             (rx_valid_1),
    .core_clk             (core_clock),
    .core_rst_n           (core_rst_n),
    .cfg_enable           (cfg_enable[1]),
    .cfg_pattern          (cfg_pattern[1]),
    .cfg_window_log2      (cfg_window_log2[9:5]),
    .cfg_lock_threshold   (cfg_lock_threshold[31:16]),
    .cfg_unlock_threshold (cfg_unlock_threshold[31:16]),
    .cmd_restart          (cmd_restart[1]),
    .cmd_snapshot         (cmd_snapshot[1]),
    .cmd_clear            (cmd_clear[1]),
    .cmd_bubble           (cmd_bubble[1]),
    .cmd_read_select      (cmd_read_select[3:2]),
    .status_locked        (status_locked[1]),
    .status_choice        (status_choice[5:3]),
    .status_count         (status_count[127:64]),
    .event_valid          (event_valid[1]),
    .event_kind           (event_kind[3:2]),
    .event_bin            (event_bin[11:6]),
    .event_interval       (event_interval[11:6]),
    .event_position       (event_position[11:6]),
    .scan_clk             (core_clock),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[5:3]),
    .scan_out             (scan_out[5:3])
  );

  ed_lane u_lane_2 (
    .fwd_clk              (fwd_clk_2),
    .fwd_rst_n            (fwd_rst_n_2),
    .rx_data              (rx_data_2),
    .rx_valid             (rx_valid_2),
    .core_clk             (core_clock),
    .core_rst_n           (core_rst_n),
    .cfg_enable           (cfg_enable[2]),
    .cfg_pattern          (cfg_pattern[2]),
    .cfg_window_log2      (cfg_window_log2[14:10]),
    .cfg_lock_threshold   (cfg_lock_threshold[47:32]),
    .cfg_unlock_threshold (cfg_unlock_threshold[47:32]),
    .cmd_restart          (cmd_restart[2]),
    .cmd_snapshot         (cmd_snapshot[2]),
    .cmd_clear            (cmd_clear[2]),
    .cmd_bubble           (cmd_bubble[2]),
    .cmd_read_select      (cmd_read_select[5:4]),
    .status_locked        (status_locked[2]),
    .status_choice        (status_choice[8:6]),
    .status_count         (status_count[191:128]),
    .event_valid          (event_valid[2]),
    .event_kind           (event_kind[5:4]),
    .event_bin            (event_bin[17:12]),
    .event_interval       (event_interval[17:12]),
    .event_position       (event_position[17:12]),
    .scan_clk             (core_clock),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[8:6]),
    .scan_out             (scan_out[8:6])
  );

  ed_lane u_lane_3 (
    .fwd_clk              (fwd_clk_3),
    .fwd_rst_n            (fwd_rst_n_3),
    .rx_data              (rx_data_3),
    .rx_valid             (rx_valid_3),
    .core_clk             (core_clock),
    .core_rst_n           (core_rst_n),
    .cfg_enable           (cfg_enable[3]),
    .cfg_pattern          (cfg_pattern[3]),
    .cfg_window_log2      (cfg_window_log2[19:15]),
    .cfg_lock_threshold   (cfg_lock_threshold[63:48]),
    .cfg_unlock_threshold (cfg_unlock_threshold[63:48]),
    .cmd_restart          (cmd_restart[3]),
    .cmd_snapshot         (cmd_snapshot[3]),
    .cmd_clear            (cmd_clear[3]),
    .cmd_bubble           (cmd_bubble[3]),
    .cmd_read_select      (cmd_read_select[7:6]),
    .status_locked        (status_locked[3]),
    .status_choice        (status_choice[11:9]),
    .status_count         (status_count[255:192]),
    .event_valid          (event_valid[3]),
    .event_kind           (event_kind[7:6]),
    .event_bin            (event_bin[23:18]),
    .event_interval       (event_interval[23:18]),
    .event_position       (event_position[23:18]),
    .scan_clk             (core_clock),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[11:9]),
    .scan_out             (scan_out[11:9])
  );

  ed_lane u_lane_4 (
    .fwd_clk              (fwd_clk_4),
    .fwd_rst_n            (fwd_rst_n_4),
    .rx_data              (rx_data_4),
    .rx_valid             (rx_valid_4),
    .core_clk             (core_clock),
    .core_rst_n           (core_rst_n),
    .cfg_enable           (cfg_enable[4]),
    .cfg_pattern          (cfg_pattern[4]),
    .cfg_window_log2      (cfg_window_log2[24:20]),
    .cfg_lock_threshold   (cfg_lock_threshold[79:64]),
    .cfg_unlock_threshold (cfg_unlock_threshold[79:64]),
    .cmd_restart          (cmd_restart[4]),
    .cmd_snapshot         (cmd_snapshot[4]),
    .cmd_clear            (cmd_clear[4]),
    .cmd_bubble           (cmd_bubble[4]),
    .cmd_read_select      (cmd_read_select[9:8]),
    .status_locked        (status_locked[4]),
    .status_choice        (status_choice[14:12]),
    .status_count         (status_count[319:256]),
    .event_valid          (event_valid[4]),
    .event_kind           (event_kind[9:8]),
    .event_bin            (event_bin[29:24]),
    .event_interval       (event_interval[29:24]),
    .event_position       (event_position[29:24]),
    .scan_clk             (core_clock),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[14:12]),
    .scan_out             (scan_out[14:12])
  );

  ed_lane u_lane_5 (
    .fwd_clk              (fwd_clk_5),
    .fwd_rst_n            (fwd_rst_n_5),
    .rx_data              (rx_data_5),
    .rx_valid             (rx_valid_5),
    .core_clk             (core_clock),
    .core_rst_n           (core_rst_n),
    .cfg_enable           (cfg_enable[5]),
    .cfg_pattern          (cfg_pattern[5]),
    .cfg_window_log2      (cfg_window_log2[29:25]),
    .cfg_lock_threshold   (cfg_lock_threshold[95:80]),
    .cfg_unlock_threshold (cfg_unlock_threshold[95:80]),
    .cmd_restart          (cmd_restart[5]),
    .cmd_snapshot         (cmd_snapshot[5]),
    .cmd_clear            (cmd_clear[5]),
    .cmd_bubble           (cmd_bubble[5]),
    .cmd_read_select      (cmd_read_select[11:10]),
    .status_locked        (status_locked[5]),
    .status_choice        (status_choice[17:15]),
    .status_count         (status_count[383:320]),
    .event_valid          (event_valid[5]),
    .event_kind           (event_kind[11:10]),
    .event_bin            (event_bin[35:30]),
    .event_interval       (event_interval[35:30]),
    .event_position       (event_position[35:30]),
    .scan_clk             (core_clock),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[17:15]),
    .scan_out             (scan_out[17:15])
  );

  ed_lane u_lane_6 (
    .fwd_clk              (fwd_clk_6),
    .fwd_rst_n            (fwd_rst_n_6),
    .rx_data              (rx_data_6),
    .rx_valid             (rx_valid_6),
    .core_clk             (core_clock),
    .core_rst_n           (core_rst_n),
    .cfg_enable           (cfg_enable[6]),
    .cfg_pattern          (cfg_pattern[6]),
    .cfg_window_log2      (cfg_window_log2[34:30]),
    .cfg_lock_threshold   (cfg_lock_threshold[111:96]),
    .cfg_unlock_threshold (cfg_unlock_threshold[111:96]),
    .cmd_restart          (cmd_restart[6]),
    .cmd_snapshot         (cmd_snapshot[6]),
    .cmd_clear            (cmd_clear[6]),
    .cmd_bubble           (cmd_bubble[6]),
    .cmd_read_select      (cmd_read_select[13:12]),
    .status_locked        (status_locked[6]),
    .status_choice        (status_choice[20:18]),
    .status_count         (status_count[447:384]),
    .event_valid          (event_valid[6]),
    .event_kind           (event_kind[13:12]),
    .event_bin            (event_bin[41:36]),
    .event_interval       (event_interval[41:36]),
    .event_position       (event_position[41:36]),
    .scan_clk             (core_clock),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[20:18]),
    .scan_out             (scan_out[20:18])
  );

  ed_lane u_lane_7 (
    .fwd_clk              (fwd_clk_7),
    .fwd_rst_n            (fwd_rst_n_7),
    .rx_data              (rx_data_7),
    .rx_valid             (rx_valid_7),
    .core_clk             (core_clock),
    .core_rst_n           (core_rst_n),
    .cfg_enable           (cfg_enable[7]),
    .cfg_pattern          (cfg_pattern[7]),
    .cfg_window_log2      (cfg_window_log2[39:35]),
    .cfg_lock_threshold   (cfg_lock_threshold[127:112]),
    .cfg_unlock_threshold (cfg_unlock_threshold[127:112]),
    .cmd_restart          (cmd_restart[7]),
    .cmd_snapshot         (cmd_snapshot[7]),
    .cmd_clear            (cmd_clear[7]),
    .cmd_bubble           (cmd_bubble[7]),
    .cmd_read_select      (cmd_read_select[15:14]),
    .status_locked        (status_locked[7]),
    .status_choice        (status_choice[23:21]),
    .status_count         (status_count[511:448]),
    .event_valid          (event_valid[7]),
    .event_kind           (event_kind[15:14]),
    .event_bin            (event_bin[47:42]),
    .event_interval       (event_interval[47:42]),
    .event_position       (event_position[47:42]),
    .scan_clk             (core_clock),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[23:21]),
    .scan_out             (scan_out[23:21])
  );

  // histogram banks
  ed_bank u_bank_0 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid[0]),
    .event_kind     (event_kind[1:0]),
    .event_bin      (event_bin[5:0]),
    .event_interval (event_interval[5:0]),
    .clear          (bank_clear[0]),
    .read_request   (bank_read_request[0]),
    .read_table     (bank_read_table),
    .read_bin       (bank_read_bin),
    .read_done      (bank_read_done[0]),
    .read_data      (bank_read_data[63:0]),
    .bubble_request (cmd_bubble[0])
  );

  ed_bank u_bank_1 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid[1]),
    .event_kind     (event_kind[3:2]),
    .event_bin      (event_bin[11:6]),
    .event_interval (event_interval[11:6]),
    .clear          (bank_clear[1]),
    .read_request   (bank_read_request[1]),
    .read_table     (bank_read_table),
    .read_bin       (bank_read_bin),
    .read_done      (bank_read_done[1]),
    .read_data      (bank_read_data[127:64]),
    .bubble_request (cmd_bubble[1])
  );

  ed_bank u_bank_2 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid[2]),
    .event_kind     (event_kind[5:4]),
    .event_bin      (event_bin[17:12]),
    .event_interval (event_interval[17:12]),
    .clear          (bank_clear[2]),
    .read_request   (bank_read_request[2]),
    .read_table     (bank_read_table),
    .read_bin       (bank_read_bin),
    .read_done      (bank_read_done[2]),
    .read_data      (bank_read_data[191:128]),
    .bubble_request (cmd_bubble[2])
  );

  ed_bank u_bank_3 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid[3]),
    .event_kind     (event_kind[7:6]),
    .event_bin      (event_bin[23:18]),
    .event_interval (event_interval[23:18]),
    .clear          (bank_clear[3]),
    .read_request   (bank_read_request[3]),
    .read_table     (bank_read_table),
    .read_bin       (bank_read_bin),
    .read_done      (bank_read_done[3]),
    .read_data      (bank_read_data[255:192]),
    .bubble_request (cmd_bubble[3])
  );

  ed_bank u_bank_4 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid[4]),
    .event_kind     (event_kind[9:8]),
    .event_bin      (event_bin[29:24]),
    .event_interval (event_interval[29:24]),
    .clear          (bank_clear[4]),
    .read_request   (bank_read_request[4]),
    .read_table     (bank_read_table),
    .read_bin       (bank_read_bin),
    .read_done      (bank_read_done[4]),
    .read_data      (bank_read_data[319:256]),
    .bubble_request (cmd_bubble[4])
  );

  ed_bank u_bank_5 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid[5]),
    .event_kind     (event_kind[11:10]),
    .event_bin      (event_bin[35:30]),
    .event_interval (event_interval[35:30]),
    .clear          (bank_clear[5]),
    .read_request   (bank_read_request[5]),
    .read_table     (bank_read_table),
    .read_bin       (bank_read_bin),
    .read_done      (bank_read_done[5]),
    .read_data      (bank_read_data[383:320]),
    .bubble_request (cmd_bubble[5])
  );

  ed_bank u_bank_6 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid[6]),
    .event_kind     (event_kind[13:12]),
    .event_bin      (event_bin[41:36]),
    .event_interval (event_interval[41:36]),
    .clear          (bank_clear[6]),
    .read_request   (bank_read_request[6]),
    .read_table     (bank_read_table),
    .read_bin       (bank_read_bin),
    .read_done      (bank_read_done[6]),
    .read_data      (bank_read_data[447:384]),
    .bubble_request (cmd_bubble[6])
  );

  ed_bank u_bank_7 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid[7]),
    .event_kind     (event_kind[15:14]),
    .event_bin      (event_bin[47:42]),
    .event_interval (event_interval[47:42]),
    .clear          (bank_clear[7]),
    .read_request   (bank_read_request[7]),
    .read_table     (bank_read_table),
    .read_bin       (bank_read_bin),
    .read_done      (bank_read_done[7]),
    .read_data      (bank_read_data[511:448]),
    .bubble_request (cmd_bubble[7])
  );

  // capture ring and event stream
  ed_ring u_ring (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .lane_event_valid    (event_valid),
    .lane_event_kind     (event_kind),
    .lane_event_bin      (event_bin),
    .lane_event_interval (event_interval),
    .lane_event_position (event_position),
    .stream_enable       (stream_enable),
    .trigger_lanes       (trigger_lanes),
    .trigger_kinds       (trigger_kinds),
    .post_trigger        (post_trigger),
    .arm                 (ring_arm),
    .trigger             (ring_trigger),
    .triggered           (ring_triggered),
    .frozen              (ring_frozen),
    .trigger_index       (ring_trigger_index),
    .write_pointer       (ring_write_pointer),
    .drops               (ring_drops),
    .time_count          (time_count),
    .read_request        (ring_read_request),
    .read_index          (ring_read_index),
    .read_done           (ring_read_done),
    .read_data           (ring_read_data),
    .out_valid           (ring_out_valid),
    .out_record          (ring_out_record),
    .out_ready           (ring_out_ready)
  );

  ed_stream u_stream (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .in_valid     (ring_out_valid),
    .in_data      (ring_out_record),
    .in_ready     (ring_out_ready),
    .stream_data  (stream_data),
    .stream_valid (stream_valid),
    .stream_ready (stream_ready)
  );

  // register access
  ed_ahb_slave u_ahb_slave (
    .clk               (host_clock),
    .rst_n             (host_reset_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .bridge_start      (bridge_start),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data),
    .bridge_up         (bridge_up),
    .bridge_idle       (bridge_idle),
    .bridge_done       (bridge_done),
    .bridge_read_data  (bridge_read_data)
  );

  ed_bridge u_bridge (
    .hclk              (host_clock),
    .core_clk          (core_clock),
    .hresetn           (hresetn),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .host_start        (bridge_start),
    .host_write        (bridge_write),
    .host_address      (bridge_address),
    .host_write_data   (bridge_write_data),
    .host_up           (bridge_up),
    .host_idle         (bridge_idle),
    .host_done         (bridge_done),
    .host_read_data    (bridge_read_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ready      (access_ready),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  ed_regs u_regs (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_ready         (access_ready),
    .access_done          (access_done),
    .access_read_data     (access_read_data),
    .cfg_enable           (cfg_enable),
    .cfg_pattern          (cfg_pattern),
    .cfg_window_log2      (cfg_window_log2),
    .cfg_lock_threshold   (cfg_lock_threshold),
    .cfg_unlock_threshold (cfg_unlock_threshold),
    .cmd_restart          (cmd_restart),
    .cmd_snapshot         (cmd_snapshot),
    .cmd_clear            (cmd_clear),
    .cmd_read_select      (cmd_read_select),
    .status_locked        (status_locked),
    .status_choice        (status_choice),
    .status_count         (status_count),
    .bank_clear           (bank_clear),
    .bank_read_request    (bank_read_request),
    .bank_read_table      (bank_read_table),
    .bank_read_bin        (bank_read_bin),
    .bank_read_done       (bank_read_done),
    .bank_read_data       (bank_read_data),
    .stream_enable        (stream_enable),
    .trigger_lanes        (trigger_lanes),
    .trigger_kinds        (trigger_kinds),
    .post_trigger         (post_trigger),
    .ring_arm             (ring_arm),
    .ring_trigger         (ring_trigger),
    .ring_triggered       (ring_triggered),
    .ring_frozen          (ring_frozen),
    .ring_trigger_index   (ring_trigger_index),
    .ring_write_pointer   (ring_write_pointer),
    .ring_drops           (ring_drops),
    .time_count           (time_count),
    .ring_read_request    (ring_read_request),
    .ring_read_index      (ring_read_index),
    .ring_read_done       (ring_read_done),
    .ring_read_data       (ring_read_data)
  );

  // The chains of the top are stitched in layout, so their outputs stand tied until then.
  assign scan_out[29:24] = '0;

endmodule
