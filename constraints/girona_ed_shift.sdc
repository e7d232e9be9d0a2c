set scan_period 10000.0

# scan clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# shift mode
# test_mode at 1 puts scan_clk on every clock mux of the top and the lanes and hands the reset pins straight
# through; scan_en stays a timed input, so the enable tree and the clock gates' test enables are timed here
set_case_analysis 1 [get_ports test_mode]
# The tester holds the functional clocks at 0 while it shifts. The lanes' views know only these clocks, so the
# case analysis is what keeps their clock pins from counting as unclocked here.
set_case_analysis 0 [get_ports {core_clk hclk fwd_clk_*}]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# tester interface
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]
set tester_hold [expr {0.05 * $scan_period}]
set tester_window [expr {0.2 * $scan_period}]
set tester_inputs [get_ports {scan_en scan_in[*] core_rst_n hresetn fwd_rst_n_* rx_data_*[*] rx_valid_* hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready stream_ready}]
set_input_delay {*}$scan_edge -min $tester_hold $tester_inputs
set_input_delay {*}$scan_edge -max $tester_window $tester_inputs
set tester_outputs [all_outputs]
set_output_delay {*}$scan_edge -min 0.0 $tester_outputs
set_output_delay {*}$scan_edge -max $tester_window $tester_outputs
