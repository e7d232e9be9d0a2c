source flow/settings.tcl

read_physical
read_libraries
read_verilog $results_dir/1_synth.v
link_design $level
set_up_timing

set db [ord::get_db]
set block [ord::get_db_block]
set row_height 0.27
# lane origins and widths on 0.432 um, a multiple of the site and of the M3 to M5 track pitches, so that
# the lane's pins land on the top's tracks
set x_grid 0.432
set report [open $reports_dir/2_1_floorplan.rpt w]

proc place_pin_row {pins edge from to layer} {
  set count [llength $pins]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$count > 1 ? $from + $index * $step : ($from + $to) / 2.0}]
    set along [expr {$::pin_track_offset + [snap [expr {$along - $::pin_track_offset}] $::pin_track_pitch]}]
    switch $edge {
      south {set location [list $along 0.0]}
      north {set location [list $along $::die_height]}
      west {set location [list 0.0 $along]}
      east {set location [list $::die_width $along]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# outline, pins, macros and taps of the level
source flow/${level}_floorplan.tcl

puts $report [format "rows %d" [llength [$block getRows]]]
close $report
save_stage 2_1_floorplan
