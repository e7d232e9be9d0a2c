source flow/settings.tcl

load_stage_corners 5_2_route
set_propagated_clock [all_clocks]

# last misses on the full extraction, with the port budgets' reference registers picked on it
extract_for_timing
read_modes

global_route -start_incremental
repair_failing_setup $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt -verbose 1
set remaining [clean_route]

extract_for_timing
read_modes
set report [open $reports_dir/5_3_eco.rpt w]
puts $report "router violations $remaining"
close $report
report_worst_slack -max >> $reports_dir/5_3_eco.rpt
report_worst_slack -min >> $reports_dir/5_3_eco.rpt

save_stage 5_3_eco
