# Steps that the place-and-route tool does with commands or options of its own. The flow's stage scripts call these
# procs, so that a change of tool touches only this file.

# clock trees, with skew bounded so that the builder does not spend it on timing
proc build_clock_tree {} {
  clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer -max_skew $::clock_max_skew \
    -apply_ndr none
}

# mends the router's last markers, and returns how many are left
proc clean_route {} {
  finish_route
}

# extraction of the routed wires for the timer, which takes them at once rather than through a SPEF file
proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
}

# setup and hold repair on extracted wires, routed again after each round
proc repair_routed {} {
  repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}

# the layout with the cells' and blocks' own layouts merged in
proc write_layout_gds {file} {
  write_gds -tech $::platform_dir/KLayout/asap7.lyt -cells [concat $::cell_layouts $::macro_layouts] \
    -allow_empty $::empty_layouts $file
}

# no repair against crosstalk, which no limit of this design asks for; the setting is kept in the database
proc quiet_repairs {} {
  set_signoff_parts -noise_cures 0
}

# setup repair on a routed database that changes only the cells of failing paths, moves no cell and leaves the
# clock trees as they stand; a whole-design resize here undid the top's skew
proc repair_failing_setup {margin} {
  repair_timing -setup -setup_margin $margin -few_cells -skip_cell_moves -skip_last_gasp
}
