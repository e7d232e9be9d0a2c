// the lane's clock muxes, forwarded and FIFO reset synchronizers and input FIFO, connected as in ed_lane
module fifo_side (
  input  logic fwd_clk,
  input  logic fwd_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic write_valid,
  input  logic read_enable,
  output logic fwd_reset_n,
  output logic fifo_reset_n,
  output logic read_valid,
  output logic flush,
  output logic overflow
);

  logic         fwd_clock;
  logic         core_clock;
  logic         lane_rst_n;
  logic [127:0] read_data;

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

  assign lane_rst_n = fwd_rst_n & core_rst_n;

  ed_reset_sync u_fwd_reset_sync (
    .clk       (fwd_clock),
    .rst_in_n  (lane_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fwd_reset_n)
  );

  ed_reset_sync u_fifo_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (lane_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_reset_n)
  );

  // word contents play no part in the control outputs
  ed_fifo u_fifo (
    .write_clk   (fwd_clock),
    .write_rst_n (fwd_reset_n),
    .write_valid (write_valid),
    .write_data  ('0),
    .read_clk    (core_clock),
    .read_rst_n  (fifo_reset_n),
    .read_enable (read_enable),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .flush       (flush),
    .overflow    (overflow)
  );

endmodule
