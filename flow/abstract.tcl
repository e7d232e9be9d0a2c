source flow/settings.tcl

read_libraries
read_db $results_dir/6_final.odb

# set_driving_cell on the clock ports would count the slow library's driver into every arc of each view
set constraints [open $sdc_file]
set kept [lsearch -all -inline -not -regexp [split [read $constraints] \n] {^\s*set_driving_cell}]
close $constraints
set view_sdc $results_dir/abstract_$corner.sdc
set output [open $view_sdc w]
puts $output [join $kept \n]
close $output
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

write_timing_model -library_name ed_lane_$corner -cell_name ed_lane $results_dir/ed_lane_$corner.lib

# the abstract comes with the slow view, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/ed_lane.lef
}
