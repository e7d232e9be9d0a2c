source flow/settings.tcl

# a level may give the tree builder views of its own, such as memories whose clock pins want an early clock
if {[info procs tree_builder_views] ne ""} {
  tree_builder_views
}
load_stage_corners 3_3_place
set block [ord::get_db_block]

# hand-built clock cells of the level, and the nets that the tree builder takes from there
source flow/${level}_clock.tcl

# The platform's clock wire value is 51 ohm/um, and the trees run on M5 and above at about 19.
set_wire_rc -clock -layer M5
set_cts_config -skip_nets $hand_built_clock_nets
build_clock_tree

# a level may hang cells on the finished trees, such as memories' clock pins on the register tree
if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}
estimate_parasitics -placement
detailed_placement

# the port budgets move to the registers' mean clock arrival
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_modes

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $reports_dir/4_1_cts.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 4_1_cts
