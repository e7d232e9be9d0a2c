source flow/settings.tcl

load_stage_corners 5_1_grt
set_propagated_clock [all_clocks]

detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -verbose 1
set remaining [clean_route]

# last setup and hold misses, on extracted wires, with the port budgets' reference registers picked on them
extract_for_timing
read_modes
repair_routed
set remaining [clean_route]

set report [open $reports_dir/5_2_route.rpt w]
puts $report "router violations $remaining"
close $report

save_stage 5_2_route
