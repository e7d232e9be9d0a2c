source flow/settings.tcl

load_stage_corners [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_3_eco"}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# fill
filler_placement $fill_cells
global_connect
check_placement

# hand-off views; the database and DEF are written ahead of extraction, which drops the router's patches
save_stage 6_final
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_sdc $results_dir/6_final.sdc

write_layout_gds $results_dir/6_final.gds

# timing on extracted wires
extract_for_timing
write_spef $results_dir/6_final.spef
read_modes

# each mode's constraints as resolved on this layout, with the port budgets' reference registers picked from its
# own registers on extracted wires, as the level's sign-off picks them; flat timing reads these
foreach mode $modes {
  write_sdc -mode $mode $results_dir/6_final_$mode.sdc
}
# The block's functional constraints go to the chip with the bounds of the crossings inside its lanes, for timing
# of the block flat.
if {$level eq "girona_ed"} {
  set crossings [open constraints/girona_ed_lane_crossings.sdc]
  set text [read $crossings]
  close $crossings
  set output [open $results_dir/6_final_func.sdc a]
  puts -nonewline $output "\n$text"
  close $output
}

set report $reports_dir/6_final.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
