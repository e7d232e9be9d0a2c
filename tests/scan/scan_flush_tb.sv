`timescale 1ns/1ps

module scan_flush_tb;
  parameter int CHAINS = 3;
  parameter int CYCLES = 1024;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;
  string result_file;
  int result;

  `include "scan_dut.svh"

  // scan_out is sampled half a period after scan_in changes, just before the rising edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)) begin
      $fatal(1, "scan flush needs +pattern=FILE and +result=FILE");
    end
    $readmemb(pattern_file, pattern);
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $fatal(1, "cannot write %s", result_file);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #5;
      $fwrite(result, "%b\n", scan_out);
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end

    $fclose(result);
    $finish;
  end

endmodule
