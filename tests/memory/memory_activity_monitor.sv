// Clock edges and accesses of one memory clock pin. An access is a core clock edge at which the pin's enable is
// high; the memory must take an edge on the pin at exactly those core clock edges.
module memory_activity_monitor #(
  parameter string NAME = ""
) (
  input logic core_clk,
  input logic counting,
  input logic memory_clk,
  input logic enable
);

  timeunit 1ns;
  timeprecision 1ps;

  longint unsigned cycles;
  longint unsigned edges;
  longint unsigned accesses;
  longint unsigned idle_edges;
  longint unsigned missed_accesses;
  longint unsigned unknown_enables;
  bit access;
  bit edge_taken;
  bit reported;

  // The enable is read before the edge's updates, as the memory reads it. Counting starts once the core reset has
  // acted, which makes every enable known.
  always @(posedge core_clk) begin
    if (counting) begin
      cycles++;
      if ($isunknown(enable)) begin
        unknown_enables++;
      end
      access = enable === 1'b1;
      if (access) begin
        accesses++;
      end
    end
  end

  always @(posedge memory_clk) begin
    if (counting) begin
      edges++;
      edge_taken = 1'b1;
    end
  end

  // both edges of a cycle have happened by the core clock's falling edge
  always @(negedge core_clk) begin
    if (edge_taken && !access) begin
      idle_edges++;
      if (!reported) begin
        $display("MEMORY FAIL %s: a clock edge with the enable low at %0t", NAME, $realtime);
        reported = 1'b1;
      end
    end
    if (access && !edge_taken) begin
      missed_accesses++;
      if (!reported) begin
        $display("MEMORY FAIL %s: an access with no clock edge at %0t", NAME, $realtime);
        reported = 1'b1;
      end
    end
    access = 1'b0;
    edge_taken = 1'b0;
  end

  // the last cycle, whose falling edge may not come before the run ends
  final begin
    if (edge_taken && !access) begin
      idle_edges++;
    end
    if (access && !edge_taken) begin
      missed_accesses++;
    end
    $display("MEMORY PIN %s cycles %0d edges %0d accesses %0d idle_edges %0d missed %0d unknown %0d",
             NAME, cycles, edges, accesses, idle_edges, missed_accesses, unknown_enables);
  end

endmodule
