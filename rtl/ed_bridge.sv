module ed_bridge (
  input  logic        hclk,
  input  logic        core_clk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        host_start,
  input  logic        host_write,
  input  logic [15:2] host_address,
  input  logic [31:0] host_write_data,
  output logic        host_up,
  output logic        host_idle,
  output logic        host_done,
  output logic [31:0] host_read_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_ready,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic        both_resets_n;
  logic        host_reset_n;
  logic        core_reset_n;
  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge_seen;
  logic        armed_seen;
  logic        request_seen;
  logic        armed;
  logic        active;
  logic        acknowledge;
  logic        take;
  logic [31:0] core_read_data;

  // either reset holds both halves
  assign both_resets_n = hresetn & core_rst_n;

  ed_reset_sync u_host_reset_sync (
    .clk       (hclk),
    .rst_in_n  (both_resets_n),
    .test_mode (test_mode),
    .rst_out_n (host_reset_n)
  );

  ed_reset_sync u_core_side_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (both_resets_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // hclk half
  ed_sync #(
    .WIDTH (2)
  ) u_host_sync (
    .clk   (hclk),
    .rst_n (host_reset_n),
    .d     ({armed, acknowledge}),
    .q     ({armed_seen, acknowledge_seen})
  );

  // The request falls at the first edge in reset and host_up with it, so the slave answers ERROR only after the
  // request has been withdrawn.
  always_ff @(posedge hclk) begin
    if (!host_reset_n) begin
      request <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_done <= request & acknowledge_seen;
      if (host_start) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (host_start) begin
      request_write <= host_write;
      request_address <= host_address;
      request_write_data <= host_write_data;
    end
  end

  always_ff @(posedge hclk) begin
    if (request && acknowledge_seen) begin
      host_read_data <= core_read_data;
    end
  end

  assign host_up = armed_seen;
  assign host_idle = !request && !acknowledge_seen;

  // core half
  ed_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (request),
    .q     (request_seen)
  );

  // After a reset the core half takes no request until it has seen the request line low, so a request left from
  // before the reset is never performed.
  assign take = armed && request_seen && !acknowledge && !active && access_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
      active <= 1'b0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= take;
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (take) begin
        active <= 1'b1;
      end else if (access_done) begin
        active <= 1'b0;
      end
      if (active && access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_write_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (active && access_done) begin
      core_read_data <= access_read_data;
    end
  end

endmodule
