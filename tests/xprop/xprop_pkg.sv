package xprop_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  bit    checking;
  int    checked_samples;
  int    unknown_samples;
  int    unknown_signals;
  int    unknown_clock_gates;
  int    monitored_clock_gates;
  bit    seen [string];

  function automatic string bits(int width, logic [63:0] value);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      case (value[bit_index])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  // one line for the first unknown sample of each signal
  function automatic void check(string name, int width, logic [63:0] value);
    checked_samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!seen.exists(name)) begin
        seen[name] = 1'b1;
        unknown_signals++;
        $display("XPROP UNKNOWN %s = %s at %0.3f ns", name, bits(width, value), $realtime);
      end
    end
  endfunction

  function automatic void report(string level);
    $display("XPROP SUMMARY %s: %0d samples, %0d unknown, %0d signals and %0d of %0d clock gates unknown", level,
             checked_samples, unknown_samples, unknown_signals, unknown_clock_gates, monitored_clock_gates);
    if (unknown_signals > 0 || unknown_clock_gates > 0) begin
      $error("XPROP FAIL %s: unknown after reset", level);
    end else begin
      $display("XPROP PASS %s", level);
    end
  endfunction

endpackage
