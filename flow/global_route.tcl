source flow/settings.tcl

load_stage_corners 4_1_cts
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# every round against overflow that the router allows, not only while each round gains much: at layout R6 the
# lane's rounds stopped with one edge over
global_route -congestion_iterations 50 -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose

# repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
read_modes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion.rpt

estimate_parasitics -global_routing
set report $reports_dir/5_1_grt.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 5_1_grt
