set core_period 740.74
set fwd_period 1204.70
set hold_uncertainty 8.0

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# forwarded clock
create_clock -name fwd_clk -period $fwd_period [get_ports fwd_clk]
set_clock_uncertainty -setup [expr {0.03 * $fwd_period}] [get_clocks fwd_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks fwd_clk]

# scan clock pin
# In the block this pin takes the muxed core clock, as core_clk does (DR-20), so in the functional mode it carries
# the core clock's period; the clock muxes' test_mode at 0 keeps it from every register.
create_clock -name scan_clk -period $core_period [get_ports scan_clk]

# functional mode
# test_mode at 0 holds both clock muxes on the functional clocks and the reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# scan_en at 0 holds the scan flops on their data inputs and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# receive interface, timed at the pin
set receive_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock fwd_clk -min 150.0 $receive_inputs
set_input_delay -clock fwd_clk -max 480.0 $receive_inputs

# lane to top interface
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set half_cycle [expr {$core_period / 2.0}]
set control_inputs [get_ports {cfg_enable cfg_pattern cfg_window_log2[*] cfg_lock_threshold[*] cfg_unlock_threshold[*] cmd_restart cmd_snapshot cmd_clear cmd_bubble cmd_read_select[*]}]
set_input_delay {*}$core_edge -min 0.0 $control_inputs
set_input_delay {*}$core_edge -max $half_cycle $control_inputs
set lane_outputs [get_ports {status_locked status_choice[*] status_count[*] event_valid event_kind[*] event_bin[*] event_interval[*] event_position[*]}]
set_output_delay {*}$core_edge -min 0.0 $lane_outputs
set_output_delay {*}$core_edge -max $half_cycle $lane_outputs

# resets
set reset_inputs [get_ports {core_rst_n fwd_rst_n}]
# The resets assert asynchronously and release through a reset synchronizer in each domain, so their paths
# are bounded to one core cycle and get no removal check.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# forwarded to core crossing
# The write pointer goes over in Gray code through a two-stage synchronizer, and the stored words it points to
# are held from before it arrives, so the crossing is bounded to one core cycle instead of being timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fwd_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fwd_clk] -to [get_clocks core_clk]

# core to forwarded crossing
# The read pointer returns in Gray code through a two-stage synchronizer, bounded to one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fwd_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk]

# scan interface
# The scan inputs' setup arcs hold whatever scan_en is, so each chain's ends are timed against its own domain's
# clock here too. Nothing samples them in this mode, so a tenth of the cycle is left outside and the rest inside.
set fwd_edge [at_mean_arrival fwd_clk]
set fwd_scan_margin [expr {0.1 * $fwd_period}]
set core_scan_margin [expr {0.1 * $core_period}]
set_input_delay {*}$fwd_edge -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$fwd_edge -max $fwd_scan_margin [get_ports {scan_in[0]}]
set_output_delay {*}$fwd_edge -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$fwd_edge -max $fwd_scan_margin [get_ports {scan_out[0]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[1] scan_in[2]}]
set_input_delay {*}$core_edge -max $core_scan_margin [get_ports {scan_in[1] scan_in[2]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[1] scan_out[2]}]
set_output_delay {*}$core_edge -max $core_scan_margin [get_ports {scan_out[1] scan_out[2]}]
