set core_period 740.74
set fwd_period 1204.70
set host_period 2500.0
set hold_uncertainty 8.0
set lanes {0 1 2 3 4 5 6 7}

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# forwarded clocks
foreach lane $lanes {
  create_clock -name fwd_clk_$lane -period $fwd_period [get_ports fwd_clk_$lane]
  set_clock_uncertainty -setup [expr {0.03 * $fwd_period}] [get_clocks fwd_clk_$lane]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks fwd_clk_$lane]
}

# host clock
create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $host_period}] [get_clocks hclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks hclk]

# functional mode
# test_mode at 0 holds every clock mux on its functional clock and the reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# scan_en at 0 holds the scan flops on their data inputs and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# receive interfaces, timed at the pins
foreach lane $lanes {
  set receive_inputs [get_ports [list rx_data_${lane}[*] rx_valid_$lane]]
  set_input_delay -clock fwd_clk_$lane -min 150.0 $receive_inputs
  set_input_delay -clock fwd_clk_$lane -max 480.0 $receive_inputs
}

# ahb-lite interface
source /opt/signoff/sdc.tcl
set host_edge [at_mean_arrival hclk]
set host_budget 1250.0
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$host_edge -min 0.0 $host_inputs
set_input_delay {*}$host_edge -max $host_budget $host_inputs
set host_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$host_edge -min 0.0 $host_outputs
set_output_delay {*}$host_edge -max $host_budget $host_outputs

# event stream interface
set core_edge [at_mean_arrival core_clk]
set stream_budget 300.0
set stream_inputs [get_ports stream_ready]
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_input_delay {*}$core_edge -max $stream_budget $stream_inputs
set stream_outputs [get_ports {stream_data[*] stream_valid}]
set_output_delay {*}$core_edge -min 0.0 $stream_outputs
set_output_delay {*}$core_edge -max $stream_budget $stream_outputs

# resets
set reset_inputs [get_ports {core_rst_n hresetn fwd_rst_n_*}]
# The resets assert asynchronously and release through a reset synchronizer in each domain, so their paths get
# no removal check. They cross the die to every lane, so they are bounded to two core cycles.
set_max_delay [expr {2.0 * $core_period}] -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# host to core crossing
# The bridge request and the reset of the other half pass two-stage synchronizers, and the address and write
# data are held from before the request arrives, so the crossing is bounded to one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core to host crossing
# The acknowledge passes a two-stage synchronizer ahead of the read data it qualifies, bounded to one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# scan interface
# The scan inputs' setup arcs hold whatever scan_en is, so each chain's ends are timed against its own domain's
# clock here too. Nothing samples them in this mode, so a tenth of the cycle is left outside and the rest inside.
# Chains 3N to 3N+2 run through lane N, its forwarded domain first, then come the top's core chains and its host
# chain.
set fwd_scan_margin [expr {0.1 * $fwd_period}]
set core_scan_margin [expr {0.1 * $core_period}]
set host_scan_margin [expr {0.1 * $host_period}]
set core_chains {24 25 26 27 28}
foreach lane $lanes {
  set fwd_edge [at_mean_arrival fwd_clk_$lane]
  set chain [expr {3 * $lane}]
  set_input_delay {*}$fwd_edge -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$fwd_edge -max $fwd_scan_margin [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$fwd_edge -min 0.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$fwd_edge -max $fwd_scan_margin [get_ports "scan_out\[$chain\]"]
  lappend core_chains [expr {$chain + 1}] [expr {$chain + 2}]
}
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_input_delay {*}$core_edge -max $core_scan_margin $core_scan_inputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_output_delay {*}$core_edge -max $core_scan_margin $core_scan_outputs
set_input_delay {*}$host_edge -min 0.0 [get_ports {scan_in[29]}]
set_input_delay {*}$host_edge -max $host_scan_margin [get_ports {scan_in[29]}]
set_output_delay {*}$host_edge -min 0.0 [get_ports {scan_out[29]}]
set_output_delay {*}$host_edge -max $host_scan_margin [get_ports {scan_out[29]}]

# scan path bound
# In functional mode scan_en is 0 by case analysis and no tester is attached, so no SI pin is sampled and nothing
# reads scan_out, but the chains' ends still cross up to 700 um between the west-edge test ports and the east
# lanes. Their setup is bounded to three core cycles instead of one; shift mode times them against scan_clk.
set scan_bound [expr {3.0 * $core_period}]
set_max_delay $scan_bound -from [get_ports {scan_in[*]}]
set_max_delay $scan_bound -to [get_ports {scan_out[*]}]
