source flow/settings.tcl

load_stage 2_3_pdn
set_dont_use $placement_dont_use

global_placement -timing_driven -routability_driven -density $placement_density

estimate_parasitics -placement
set report $reports_dir/3_1_gpl.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report

save_stage 3_1_gpl
