source flow/settings.tcl

load_stage 2_3_pdn
set_dont_use $placement_dont_use

# a level may aim the placer's swelling of cells at less than the whole routing capacity
set routability_options {}
if {[info exists ::env(ROUTABILITY_TARGET)]} {
  lappend routability_options -routability_target_rc_metric $::env(ROUTABILITY_TARGET)
}
global_placement -timing_driven -routability_driven -density $placement_density {*}$routability_options

estimate_parasitics -placement
set report $reports_dir/3_1_gpl.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report

save_stage 3_1_gpl
