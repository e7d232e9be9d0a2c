module ed_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         read_enable,
  output logic         read_valid,
  output logic [127:0] read_data,
  output logic         flush,
  output logic         overflow
);

  logic [127:0] storage [8];

  logic [3:0] write_count;
  logic [3:0] write_count_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_sync;
  logic [3:0] read_count;
  logic [3:0] read_count_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic       full;
  logic       write;
  logic       overflow_toggle;
  logic       overflow_toggle_sync;
  logic       overflow_seen;

  // write side
  ed_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write = write_valid & ~full;
  assign write_count_next = write_count + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write) begin
      storage[write_count[2:0]] <= write_data;
    end
  end

  // dropped word
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (write_valid & full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // read side
  ed_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_valid = read_gray != write_gray_sync;
  assign read_count_next = read_count + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // this read crosses from the forwarded domain without a synchronizer. The word is stable because it was
  // written before its pointer passed the synchronizer, so the path needs a delay limit, not a false path.
  assign read_data = storage[read_count[2:0]];

  // overflow pulse
  ed_sync u_overflow_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_sync)
  );

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_toggle_sync;
      overflow <= overflow_toggle_sync ^ overflow_seen;
    end
  end

  // flush level
  always_ff @(posedge read_clk) begin
    flush <= ~read_rst_n;
  end

endmodule
