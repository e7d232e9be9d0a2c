module ed_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_valid,
  input  logic [1:0]  event_kind,
  input  logic [5:0]  event_bin,
  input  logic [5:0]  event_interval,
  input  logic        clear,
  input  logic        read_request,
  input  logic        read_table,
  input  logic [5:0]  read_bin,
  output logic        read_done,
  output logic [63:0] read_data,
  output logic        bubble_request
);

  // index 0 is the transition table, 1 the interval table
  localparam int TABLES = 2;

  // fault: two more registers on every input, so each event is written seven cycles after it leaves its lane
  logic              early_event_valid, late_event_valid;
  logic [1:0]        early_event_kind, late_event_kind;
  logic [5:0]        early_event_bin, late_event_bin;
  logic [5:0]        early_event_interval, late_event_interval;
  logic              early_clear, late_clear;
  logic              early_read_request, late_read_request;
  logic              early_read_table, late_read_table;
  logic [5:0]        early_read_bin, late_read_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_event_valid <= 1'b0;
      late_event_valid <= 1'b0;
      early_clear <= 1'b0;
      late_clear <= 1'b0;
      early_read_request <= 1'b0;
      late_read_request <= 1'b0;
    end else begin
      early_event_valid <= event_valid;
      late_event_valid <= early_event_valid;
      early_clear <= clear;
      late_clear <= early_clear;
      early_read_request <= read_request;
      late_read_request <= early_read_request;
    end
  end

  always_ff @(posedge clk) begin
    early_event_kind <= event_kind;
    late_event_kind <= early_event_kind;
    early_event_bin <= event_bin;
    late_event_bin <= early_event_bin;
    early_event_interval <= event_interval;
    late_event_interval <= early_event_interval;
    early_read_table <= read_table;
    late_read_table <= early_read_table;
    early_read_bin <= read_bin;
    late_read_bin <= early_read_bin;
  end

  logic              pipeline_clk;
  logic              pipeline_enable;

  logic              arrival_event;
  logic              arrival_clear;
  logic [5:0]        arrival_bin [TABLES];

  logic              request_valid;
  logic              request_table;
  logic [5:0]        request_bin;
  logic              read_served;
  logic              read_pending;
  logic              read_issue;
  logic              read_blocked;
  logic [3:0]        wait_count;
  logic              lookup_active;
  logic [5:0]        lookup_bin [TABLES];

  logic              fetch_event;
  logic              fetch_read;
  logic              fetch_table;
  logic [5:0]        fetch_bin [TABLES];
  logic [TABLES-1:0] select_increment;
  logic [TABLES-1:0] select_write;
  logic [TABLES-1:0] select_last;
  logic [TABLES-1:0] select_memory;
  logic [63:0]       memory_data [TABLES];
  logic [TABLES-1:0] memory_read_clk;
  logic [TABLES-1:0] memory_write_clk;
  logic [63:0]       merged_count [TABLES];

  logic              count_event;
  logic              count_read;
  logic              count_table;
  logic [5:0]        count_bin [TABLES];
  logic [63:0]       count_value [TABLES];
  logic [63:0]       incremented [TABLES];

  logic              write_event;
  logic [5:0]        write_bin [TABLES];
  logic [63:0]       write_value [TABLES];

  logic [63:0]       last_value [TABLES];

  logic [63:0]       bin_valid [TABLES];

  // clock gate
  assign pipeline_enable = !rst_n
                         | arrival_event
                         | arrival_clear
                         | request_valid
                         | fetch_event
                         | fetch_read
                         | count_event
                         | count_read
                         | write_event;

  ed_clock_gate u_pipeline_clock_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_event <= 1'b0;
      arrival_clear <= 1'b0;
    end else begin
      arrival_event <= late_event_valid && late_event_kind == 2'd0;
      arrival_clear <= late_clear;
    end
  end

  always_ff @(posedge clk) begin
    arrival_bin[0] <= late_event_bin;
    arrival_bin[1] <= late_event_interval;
  end

  // host read slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= late_read_request;
    end
  end

  always_ff @(posedge clk) begin
    request_table <= late_read_table;
    request_bin <= late_read_bin;
  end

  assign read_pending = request_valid && !read_served;
  assign read_issue = read_pending && !arrival_event;
  assign read_blocked = read_pending && arrival_event;
  assign lookup_active = arrival_event || read_issue;

  always_comb begin
    for (int i = 0; i < TABLES; i++) begin
      lookup_bin[i] = arrival_event ? arrival_bin[i] : request_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_served <= 1'b0;
      wait_count <= '0;
      bubble_request <= 1'b0;
    end else begin
      read_served <= request_valid && (read_served || read_issue);
      wait_count <= read_blocked ? wait_count + 4'd1 : 4'd0;
      bubble_request <= read_blocked && wait_count == 4'd15;
    end
  end

  // bin read
  // Each memory clock pin has a gate of its own, open in the cycles in which that pin's enable is high.
  ed_memory_clock_gate u_transition_read_clock_gate (
    .clk       (clk),
    .enable    (lookup_active),
    .scan_en   (scan_en),
    .gated_clk (memory_read_clk[0])
  );

  ed_memory_clock_gate u_transition_write_clock_gate (
    .clk       (clk),
    .enable    (write_event),
    .scan_en   (scan_en),
    .gated_clk (memory_write_clk[0])
  );

  ed_regfile_64x64 u_transition_ram (
    .read_clk      (memory_read_clk[0]),
    .write_clk     (memory_write_clk[0]),
    .read_enable   (lookup_active),
    .read_address  (lookup_bin[0]),
    .read_data     (memory_data[0]),
    .write_enable  (write_event),
    .write_address (write_bin[0]),
    .write_data    (write_value[0])
  );

  ed_memory_clock_gate u_interval_read_clock_gate (
    .clk       (clk),
    .enable    (lookup_active),
    .scan_en   (scan_en),
    .gated_clk (memory_read_clk[1])
  );

  ed_memory_clock_gate u_interval_write_clock_gate (
    .clk       (clk),
    .enable    (write_event),
    .scan_en   (scan_en),
    .gated_clk (memory_write_clk[1])
  );

  ed_regfile_64x64 u_interval_ram (
    .read_clk      (memory_read_clk[1]),
    .write_clk     (memory_write_clk[1]),
    .read_enable   (lookup_active),
    .read_address  (lookup_bin[1]),
    .read_data     (memory_data[1]),
    .write_enable  (write_event),
    .write_address (write_bin[1]),
    .write_data    (write_value[1])
  );

  // A clear kills every event in flight and masks every bin, so that neither a write nor a
  // forwarded count from before the clear survives it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_event <= 1'b0;
      fetch_read <= 1'b0;
      count_event <= 1'b0;
      count_read <= 1'b0;
      write_event <= 1'b0;
      read_done <= 1'b0;
    end else begin
      fetch_event <= arrival_event && !arrival_clear;
      fetch_read <= read_issue;
      count_event <= fetch_event && !arrival_clear;
      count_read <= fetch_read;
      write_event <= count_event && !arrival_clear;
      read_done <= count_read;
    end
  end

  // The selects are decided a cycle early, against the stages that the bin will meet, to keep the
  // compares off the increment path. The macro does not write through, so a read on the edge of a
  // write to the same bin takes the last written count.
  always_ff @(posedge pipeline_clk) begin
    fetch_table <= request_table;
    for (int i = 0; i < TABLES; i++) begin
      fetch_bin[i] <= lookup_bin[i];
      select_increment[i] <= 1'b0;
      select_write[i] <= 1'b0;
      select_last[i] <= 1'b0;
      select_memory[i] <= 1'b0;
      if (!arrival_clear) begin
        if (fetch_event && fetch_bin[i] == lookup_bin[i]) begin
          select_increment[i] <= 1'b1;
        end else if (count_event && count_bin[i] == lookup_bin[i]) begin
          select_write[i] <= 1'b1;
        end else if (write_event && write_bin[i] == lookup_bin[i]) begin
          select_last[i] <= 1'b1;
        end else begin
          select_memory[i] <= bin_valid[i][lookup_bin[i]];
        end
      end
    end
  end

  // forwarding mux
  always_comb begin
    for (int i = 0; i < TABLES; i++) begin
      merged_count[i] = ({64{select_increment[i]}} & incremented[i])
                      | ({64{select_write[i]}} & write_value[i])
                      | ({64{select_last[i]}} & last_value[i])
                      | ({64{select_memory[i]}} & memory_data[i]);
    end
  end

  // count, increment, write and last write
  always_ff @(posedge pipeline_clk) begin
    count_table <= fetch_table;
    for (int i = 0; i < TABLES; i++) begin
      count_bin[i] <= fetch_bin[i];
      count_value[i] <= merged_count[i];
      write_bin[i] <= count_bin[i];
      write_value[i] <= incremented[i];
      last_value[i] <= write_value[i];
    end
  end

  always_comb begin
    for (int i = 0; i < TABLES; i++) begin
      incremented[i] = count_value[i] + 64'd1;
    end
  end

  // bin valid bits
  always_ff @(posedge pipeline_clk) begin
    for (int i = 0; i < TABLES; i++) begin
      if (!rst_n || arrival_clear) begin
        bin_valid[i] <= '0;
      end else if (write_event) begin
        bin_valid[i][write_bin[i]] <= 1'b1;
      end
    end
  end

  // host read data
  always_ff @(posedge pipeline_clk) begin
    if (count_read) begin
      read_data <= count_value[count_table];
    end
  end

endmodule
