`timescale 1ns/1ps

module event_latency_monitor #(
  parameter int LANES = 8
) (
  input logic                         clk,
  input logic [LANES-1:0]             bank_reset_n,
  input logic [LANES-1:0]             bank_clear,
  input logic [LANES-1:0]             lane_event_valid,
  input logic [LANES-1:0][1:0]        lane_event_kind,
  input logic [LANES-1:0][5:0]        lane_event_bin,
  input logic [LANES-1:0][5:0]        lane_event_interval,
  // table 0 transition, 1 interval
  input logic [LANES-1:0][1:0]        write_enable,
  input logic [LANES-1:0][1:0][5:0]   write_address,
  input logic [LANES-1:0][1:0][63:0]  write_data
);

  localparam int TABLES = 2;
  localparam int BINS = 64;
  localparam int MAX_SPACING = 15;
  localparam int HORIZON = 64;
  localparam int PRINTED_FAILURES = 20;
  localparam string TABLE_NAMES [TABLES] = '{"transition", "interval"};

  typedef struct {
    longint     serial;
    longint     launch;
    bit [5:0]   bin [TABLES];
    bit [63:0]  expected [TABLES];
    bit         cancelled;
  } pending_t;

  int        limit = 6;
  longint    edge_count = 0;
  int        failures = 0;

  pending_t  pending [LANES][$];
  longint    serial [LANES];
  bit [63:0] shadow [LANES][TABLES][BINS];
  bit        last_known [LANES][TABLES][BINS];
  longint    last_serial [LANES][TABLES][BINS];
  longint    last_launch [LANES][TABLES][BINS];
  longint    last_write [LANES][TABLES][BINS];

  longint    bin_events [LANES];
  longint    other_events [LANES];
  longint    written [LANES];
  longint    cancelled_written [LANES];
  longint    cancelled_unwritten [LANES];
  longint    checked_writes [LANES];
  longint    wrong_counts [LANES];
  longint    over_limit [LANES];
  longint    lost [LANES];
  longint    latency_min [LANES];
  longint    latency_max [LANES];
  longint    latency_histogram [LANES][HORIZON+1];
  longint    hits [LANES][TABLES+1][MAX_SPACING+1];

  initial begin
    void'($value$plusargs("latency_limit=%d", limit));
    for (int lane = 0; lane < LANES; lane++) begin
      serial[lane] = 0;
      latency_min[lane] = -1;
      latency_max[lane] = -1;
    end
  end

  function automatic void fail(int lane, string message);
    failures++;
    if (failures <= PRINTED_FAILURES) begin
      $display("LATENCY FAIL lane %0d: %s (edge %0d, %0t)", lane, message, edge_count, $realtime);
      $error("event latency check failed on lane %0d", lane);
    end
  endfunction

  function automatic void forget_bins(int lane);
    for (int table_index = 0; table_index < TABLES; table_index++)
      for (int bin = 0; bin < BINS; bin++) begin
        shadow[lane][table_index][bin] = '0;
        last_known[lane][table_index][bin] = 1'b0;
      end
  endfunction

  // clear or reset
  function automatic void cancel(int lane);
    for (int k = 0; k < pending[lane].size(); k++)
      pending[lane][k].cancelled = 1'b1;
    forget_bins(lane);
  endfunction

  function automatic bit same_write(pending_t entry, logic [1:0][5:0] address, logic [1:0][63:0] data);
    for (int table_index = 0; table_index < TABLES; table_index++)
      if (entry.bin[table_index] !== address[table_index] || entry.expected[table_index] !== data[table_index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void take_write(int lane, logic [1:0][5:0] address, logic [1:0][63:0] data);
    int found = -1;
    pending_t entry;
    longint latency;
    // A cancelled event can still be written, masked by the bin's valid bit, so a write is matched to the
    // oldest event that counts or to a cancelled one before it with the same bins and counts.
    for (int k = 0; k < pending[lane].size(); k++) begin
      if (!pending[lane][k].cancelled || same_write(pending[lane][k], address, data)) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail(lane, $sformatf("write of transition bin %0d and interval bin %0d with no event waiting",
                           address[0], address[1]));
      return;
    end
    for (int k = 0; k < found; k++) begin
      cancelled_unwritten[lane]++;
      void'(pending[lane].pop_front());
    end
    entry = pending[lane].pop_front();
    latency = edge_count - entry.launch;
    written[lane]++;
    if (entry.cancelled)
      cancelled_written[lane]++;
    if (latency_min[lane] < 0 || latency < latency_min[lane])
      latency_min[lane] = latency;
    if (latency > latency_max[lane])
      latency_max[lane] = latency;
    latency_histogram[lane][latency > HORIZON ? HORIZON : latency]++;
    assert (latency <= limit) else begin
      over_limit[lane]++;
      fail(lane, $sformatf("event %0d written %0d cycles after it left the lane, over the limit of %0d",
                           entry.serial, latency, limit));
    end
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      checked_writes[lane]++;
      if (address[table_index] !== entry.bin[table_index]) begin
        wrong_counts[lane]++;
        fail(lane, $sformatf("%s macro written at bin %0d for event %0d of bin %0d", TABLE_NAMES[table_index],
                             address[table_index], entry.serial, entry.bin[table_index]));
      end else if (data[table_index] !== entry.expected[table_index]) begin
        wrong_counts[lane]++;
        fail(lane, $sformatf("%s bin %0d written with count %0d for event %0d, the shadow count is %0d",
                             TABLE_NAMES[table_index], address[table_index], data[table_index], entry.serial,
                             entry.expected[table_index]));
      end
      if (last_known[lane][table_index][entry.bin[table_index]]
          && last_serial[lane][table_index][entry.bin[table_index]] == entry.serial)
        last_write[lane][table_index][entry.bin[table_index]] = edge_count;
    end
  endfunction

  function automatic void take_event(int lane, logic [5:0] transition_bin, logic [5:0] interval_bin);
    pending_t entry;
    int nearest = 0;
    entry.serial = serial[lane]++;
    // the lane's output register was loaded one edge before the bank samples it
    entry.launch = edge_count - 1;
    entry.bin[0] = transition_bin;
    entry.bin[1] = interval_bin;
    entry.cancelled = 1'b0;
    bin_events[lane]++;
    // a back-to-back hit finds the bin's last event unwritten before this event's launch edge
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      int bin = entry.bin[table_index];
      if (last_known[lane][table_index][bin]
          && (last_write[lane][table_index][bin] < 0 || last_write[lane][table_index][bin] >= entry.launch)) begin
        longint spacing = entry.launch - last_launch[lane][table_index][bin];
        int index = spacing > MAX_SPACING ? MAX_SPACING : int'(spacing);
        hits[lane][table_index][index]++;
        if (nearest == 0 || index < nearest)
          nearest = index;
      end
      shadow[lane][table_index][bin]++;
      entry.expected[table_index] = shadow[lane][table_index][bin];
      last_known[lane][table_index][bin] = 1'b1;
      last_serial[lane][table_index][bin] = entry.serial;
      last_launch[lane][table_index][bin] = entry.launch;
      last_write[lane][table_index][bin] = -1;
    end
    if (nearest > 0)
      hits[lane][TABLES][nearest]++;
    pending[lane].push_back(entry);
  endfunction

  // lost events
  function automatic void age(int lane);
    while (pending[lane].size() > 0 && edge_count - pending[lane][0].launch > HORIZON) begin
      pending_t entry = pending[lane].pop_front();
      if (entry.cancelled) begin
        cancelled_unwritten[lane]++;
      end else begin
        lost[lane]++;
        fail(lane, $sformatf("event %0d has no write %0d cycles after it left the lane", entry.serial, HORIZON));
      end
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    for (int lane = 0; lane < LANES; lane++) begin
      bit in_reset;
      in_reset = bank_reset_n[lane] !== 1'b1;
      // macro writes on this edge
      if (!in_reset && $isunknown(write_enable[lane]))
        fail(lane, $sformatf("macro write enables unknown (%b)", write_enable[lane]));
      else if (write_enable[lane] == 2'b01 || write_enable[lane] == 2'b10)
        fail(lane, $sformatf("one macro written without the other (%b)", write_enable[lane]));
      else if (write_enable[lane] == 2'b11)
        take_write(lane, write_address[lane], write_data[lane]);
      // lane output
      if (!in_reset) begin
        if ($isunknown(lane_event_valid[lane]))
          fail(lane, "event valid unknown");
        else if (lane_event_valid[lane] && $isunknown(lane_event_kind[lane]))
          fail(lane, "event kind unknown");
        else if (lane_event_valid[lane] && lane_event_kind[lane] != 2'd0)
          other_events[lane]++;
        else if (lane_event_valid[lane] && $isunknown({lane_event_bin[lane], lane_event_interval[lane]}))
          fail(lane, "bin event with unknown bins");
        else if (lane_event_valid[lane])
          take_event(lane, lane_event_bin[lane], lane_event_interval[lane]);
        if ($isunknown(bank_clear[lane]))
          fail(lane, "histogram clear unknown");
      end
      // clear or reset
      if (in_reset || bank_clear[lane] === 1'b1)
        cancel(lane);
      age(lane);
    end
  end

  final begin
    longint in_flight;
    in_flight = 0;
    $display("LATENCY LIMIT %0d", limit);
    for (int lane = 0; lane < LANES; lane++) begin
      string text;
      for (int k = 0; k < pending[lane].size(); k++)
        if (!pending[lane][k].cancelled) begin
          in_flight++;
          if (edge_count - pending[lane][k].launch > limit)
            fail(lane, $sformatf("event %0d has no write %0d cycles after it left the lane, at the end of the run",
                                 pending[lane][k].serial, edge_count - pending[lane][k].launch));
        end
      $display("LATENCY LANE %0d events %0d written %0d cancelled %0d %0d other %0d min %0d max %0d checked %0d wrong %0d over %0d lost %0d waiting %0d",
               lane, bin_events[lane], written[lane], cancelled_written[lane], cancelled_unwritten[lane],
               other_events[lane], latency_min[lane], latency_max[lane], checked_writes[lane], wrong_counts[lane],
               over_limit[lane], lost[lane], pending[lane].size());
      text = "";
      for (int latency = 0; latency <= HORIZON; latency++)
        if (latency_histogram[lane][latency] > 0)
          text = {text, $sformatf(" %0d:%0d", latency, latency_histogram[lane][latency])};
      $display("LATENCY CYCLES %0d%s", lane, text);
      for (int table_index = 0; table_index <= TABLES; table_index++) begin
        text = "";
        for (int spacing = 1; spacing <= MAX_SPACING; spacing++)
          text = {text, $sformatf(" %0d", hits[lane][table_index][spacing])};
        $display("LATENCY HITS %0d %s%s", lane, table_index < TABLES ? TABLE_NAMES[table_index] : "either", text);
      end
    end
    $display("LATENCY END edges %0d in_flight %0d failures %0d", edge_count, in_flight, failures);
  end

endmodule
