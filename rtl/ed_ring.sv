module ed_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   lane_event_valid,
  input  logic [15:0]  lane_event_kind,
  input  logic [47:0]  lane_event_bin,
  input  logic [47:0]  lane_event_interval,
  input  logic [47:0]  lane_event_position,
  input  logic         stream_enable,
  input  logic [7:0]   trigger_lanes,
  input  logic [3:0]   trigger_kinds,
  input  logic [9:0]   post_trigger,
  input  logic         arm,
  input  logic         trigger,
  output logic         triggered,
  output logic         frozen,
  output logic [9:0]   trigger_index,
  output logic [9:0]   write_pointer,
  output logic [127:0] drops,
  output logic [40:0]  time_count,
  input  logic         read_request,
  input  logic [9:0]   read_index,
  output logic         read_done,
  output logic [63:0]  read_data,
  output logic         out_valid,
  output logic [63:0]  out_record,
  input  logic         out_ready
);

  localparam int LANES = 8;
  localparam int RAMS = 4;

  // a queue entry is the record without its lane
  localparam int ENTRY_BITS = 61;

  logic                  ring_clk;
  logic                  ring_enable;

  logic                  mode_stream;
  logic                  mode_change;
  logic                  capture;

  logic [LANES-1:0]      arrival_valid;
  logic [1:0]            arrival_kind [LANES];
  logic [5:0]            arrival_bin [LANES];
  logic [5:0]            arrival_interval [LANES];
  logic [5:0]            arrival_position [LANES];
  logic [ENTRY_BITS-1:0] arrival_entry [LANES];

  logic [1:0]            queue_count [LANES];
  logic [LANES-1:0]      queue_nonempty;
  logic [LANES-1:0]      queue_push;
  logic [LANES-1:0]      queue_pop;
  logic [ENTRY_BITS-1:0] queue_head [LANES];
  logic [ENTRY_BITS-1:0] queue_tail [LANES];

  logic [2:0]            last_lane;
  logic [2:0]            grant;
  logic                  take;
  logic                  take_enable;
  logic                  take_valid;
  logic [63:0]           take_record;
  logic                  take_matches;

  logic [10:0]           fifo_count;
  logic [9:0]            read_pointer;
  logic                  fifo_write;
  logic                  capture_write;
  logic                  ring_write;
  logic [9:0]            write_pointer_next;
  logic                  stream_read;
  logic                  read_inflight;
  logic [1:0]            buffered;
  logic                  transfer;
  logic                  spare_valid;
  logic [63:0]           spare_record;

  logic                  trigger_pending;
  logic [9:0]            remaining;

  logic                  request_valid;
  logic [9:0]            request_index;
  logic                  read_served;
  logic                  host_pending;
  logic                  host_issue;
  logic                  host_landing;

  logic [RAMS-1:0]       ram_enable;
  logic [RAMS-1:0]       ram_write;
  logic [RAMS-1:0]       ram_clk;
  logic [7:0]            ram_address [RAMS];
  logic [63:0]           ram_read_data [RAMS];
  logic [1:0]            landing_ram;
  logic [63:0]           landing_data;

  // clock gate
  assign ring_enable = !rst_n
                     | (|arrival_valid)
                     | (|queue_nonempty)
                     | take_valid
                     | read_inflight
                     | out_valid
                     | spare_valid
                     | request_valid
                     | host_landing;

  ed_clock_gate u_ring_clock_gate (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // time stamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 41'd1;
    end
  end

  // mode
  assign mode_change = stream_enable != mode_stream;
  assign capture = !mode_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_stream <= 1'b0;
    end else begin
      mode_stream <= stream_enable;
    end
  end

  // arrival
  always_ff @(posedge clk) begin
    if (!rst_n || mode_change) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= lane_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      arrival_kind[n] <= lane_event_kind[2*n +: 2];
      arrival_bin[n] <= lane_event_bin[6*n +: 6];
      arrival_interval[n] <= lane_event_interval[6*n +: 6];
      arrival_position[n] <= lane_event_position[6*n +: 6];
    end
  end

  // interval and position only for bin events
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      if (arrival_kind[n] == 2'd0) begin
        arrival_entry[n] = {arrival_kind[n], arrival_bin[n], arrival_interval[n], arrival_position[n],
                            time_count};
      end else begin
        arrival_entry[n] = {arrival_kind[n], arrival_bin[n], 12'd0, time_count};
      end
    end
  end

  // lane queues
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      queue_nonempty[n] = queue_count[n] != 2'd0;
      queue_pop[n] = take && grant == 3'(n);
      // a full queue still takes an arrival in the cycle that its head leaves
      queue_push[n] = arrival_valid[n] && (queue_count[n] != 2'd2 || queue_pop[n]);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (!rst_n || mode_change) begin
        queue_count[n] <= 2'd0;
      end else begin
        queue_count[n] <= queue_count[n] + {1'b0, queue_push[n]} - {1'b0, queue_pop[n]};
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (queue_pop[n] && queue_count[n] == 2'd2) begin
        queue_head[n] <= queue_tail[n];
      end else if (queue_push[n] && (queue_count[n] == 2'd0 || queue_pop[n])) begin
        queue_head[n] <= arrival_entry[n];
      end
      if (queue_push[n] && (queue_count[n] == 2'd1 && !queue_pop[n] || queue_count[n] == 2'd2)) begin
        queue_tail[n] <= arrival_entry[n];
      end
    end
  end

  // drop counters
  always_ff @(posedge ring_clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (!rst_n) begin
        drops[16*n +: 16] <= '0;
      end else if (arrival_valid[n] && !queue_push[n] && drops[16*n +: 16] != 16'hffff) begin
        drops[16*n +: 16] <= drops[16*n +: 16] + 16'd1;
      end
    end
  end

  // Round-robin take. Nearer offsets are assigned last, so the first busy lane after the one last
  // taken wins.
  always_comb begin
    grant = last_lane;
    for (int offset = LANES; offset >= 1; offset--) begin
      if (queue_nonempty[3'(last_lane + 3'(offset))]) begin
        grant = last_lane + 3'(offset);
      end
    end
  end

  assign take_enable = !take_valid || capture || fifo_write;
  assign take = take_enable && |queue_nonempty;

  always_ff @(posedge clk) begin
    if (!rst_n || mode_change) begin
      take_valid <= 1'b0;
      last_lane <= '0;
    end else if (take_enable) begin
      take_valid <= take;
      if (take) begin
        last_lane <= grant;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      take_record <= {queue_head[grant][60:59], grant, queue_head[grant][58:0]};
    end
  end

  // The memories have one port. In stream mode a read towards the stream wins and the write
  // waits. In capture mode the capture write wins and a host read waits for the next cycle.
  assign transfer = out_valid && out_ready;
  assign buffered = 2'(out_valid) + 2'(spare_valid) + 2'(read_inflight) - 2'(transfer);
  assign stream_read = mode_stream && fifo_count != 11'd0 && buffered < 2'd2;
  assign fifo_write = mode_stream && take_valid && fifo_count != 11'd1024
                   && !(stream_read && read_pointer[1:0] == write_pointer[1:0]);
  assign capture_write = capture && take_valid && !frozen;
  assign ring_write = fifo_write || capture_write;
  assign write_pointer_next = write_pointer + 10'(ring_write);

  assign host_pending = request_valid && !read_served;
  assign host_issue = host_pending
                   && (mode_stream || !(capture_write && request_index[1:0] == write_pointer[1:0]));

  always_comb begin
    for (int m = 0; m < RAMS; m++) begin
      ram_write[m] = ring_write && write_pointer[1:0] == 2'(m);
      ram_enable[m] = ram_write[m]
                   || (stream_read && read_pointer[1:0] == 2'(m))
                   || (capture && host_issue && request_index[1:0] == 2'(m));
      if (ram_write[m]) begin
        ram_address[m] = write_pointer[9:2];
      end else if (mode_stream) begin
        ram_address[m] = read_pointer[9:2];
      end else begin
        ram_address[m] = request_index[9:2];
      end
    end
  end

  // each RAM's clock is gated by its chip enable
  ed_memory_clock_gate u_ram_0_clock_gate (
    .clk       (clk),
    .enable    (ram_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (ram_clk[0])
  );

  ed_ram_256x64 u_ram_0 (
    .clk          (ram_clk[0]),
    .enable       (ram_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_address[0]),
    .write_data   (take_record),
    .read_data    (ram_read_data[0])
  );

  ed_memory_clock_gate u_ram_1_clock_gate (
    .clk       (clk),
    .enable    (ram_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (ram_clk[1])
  );

  ed_ram_256x64 u_ram_1 (
    .clk          (ram_clk[1]),
    .enable       (ram_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[1]),
    .write_data   (take_record),
    .read_data    (ram_read_data[1])
  );

  ed_memory_clock_gate u_ram_2_clock_gate (
    .clk       (clk),
    .enable    (ram_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (ram_clk[2])
  );

  ed_ram_256x64 u_ram_2 (
    .clk          (ram_clk[2]),
    .enable       (ram_enable[2]),
    .write_enable (ram_write[2]),
    .address      (ram_address[2]),
    .write_data   (take_record),
    .read_data    (ram_read_data[2])
  );

  ed_memory_clock_gate u_ram_3_clock_gate (
    .clk       (clk),
    .enable    (ram_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (ram_clk[3])
  );

  ed_ram_256x64 u_ram_3 (
    .clk          (ram_clk[3]),
    .enable       (ram_enable[3]),
    .write_enable (ram_write[3]),
    .address      (ram_address[3]),
    .write_data   (take_record),
    .read_data    (ram_read_data[3])
  );

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n || mode_change) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer + 10'(stream_read);
      fifo_count <= fifo_count + 11'(fifo_write) - 11'(stream_read);
    end
  end

  // trigger and freeze
  assign take_matches = trigger_lanes[take_record[61:59]] && trigger_kinds[take_record[63:62]];

  always_ff @(posedge clk) begin
    if (!rst_n || mode_change) begin
      triggered <= 1'b0;
      trigger_pending <= 1'b0;
      frozen <= 1'b0;
      trigger_index <= '0;
      remaining <= '0;
    end else if (capture && arm) begin
      triggered <= trigger;
      trigger_pending <= trigger;
      frozen <= 1'b0;
      if (trigger) begin
        trigger_index <= write_pointer_next;
      end
    end else if (capture_write && (trigger_pending || (!triggered && take_matches))) begin
      triggered <= 1'b1;
      trigger_pending <= 1'b0;
      trigger_index <= write_pointer;
      remaining <= post_trigger;
      frozen <= post_trigger == 10'd0;
    end else if (capture_write && triggered) begin
      remaining <= remaining - 10'd1;
      frozen <= remaining == 10'd1;
    end else if (capture && trigger && !triggered) begin
      // A trigger command makes the next record written the trigger record, so that the trigger
      // index always points at a stored record.
      triggered <= 1'b1;
      trigger_pending <= 1'b1;
      trigger_index <= write_pointer_next;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (!rst_n || mode_change) begin
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= stream_read;
    end
  end

  always_ff @(posedge clk) begin
    landing_ram <= mode_stream ? read_pointer[1:0] : request_index[1:0];
  end

  assign landing_data = ram_read_data[landing_ram];

  // Two output places cover the read latency, so a read is issued only while one of them will be
  // free after the records ahead of it have moved on.
  always_ff @(posedge clk) begin
    if (!rst_n || mode_change) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (transfer || !out_valid) begin
      out_valid <= spare_valid || read_inflight;
      spare_valid <= spare_valid && read_inflight;
    end else if (read_inflight) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (transfer || !out_valid) begin
      out_record <= spare_valid ? spare_record : landing_data;
      if (spare_valid) begin
        spare_record <= landing_data;
      end
    end else if (read_inflight) begin
      spare_record <= landing_data;
    end
  end

  // host read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      read_served <= 1'b0;
      host_landing <= 1'b0;
      read_done <= 1'b0;
    end else begin
      request_valid <= read_request;
      read_served <= request_valid && (read_served || host_issue);
      host_landing <= host_issue;
      read_done <= host_landing;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= read_index;
  end

  always_ff @(posedge ring_clk) begin
    if (host_landing) begin
      read_data <= landing_data;
    end
  end

endmodule
