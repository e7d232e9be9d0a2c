source flow/settings.tcl

# slack at the registers that a functional patch changed, setup at a slow corner and hold at a fast one, on the
# routed layout of the level in BUILD_ROOT; one corner a session
set registers [expr {[info exists ::env(REGISTERS)] ? $::env(REGISTERS) : {u_regs.cmd_snapshot* u_regs.cmd_clear*}}]
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]
set check [expr {[string match FF* $corner] ? "hold" : "setup"}]
set result_file $reports_dir/eco_timing_$corner.rpt

foreach file [list $results_dir/6_final.odb $results_dir/6_final.spef $results_dir/6_final_func.sdc] {
  if {![file readable $file]} {
    puts "FAIL: missing input $file"
    exit 1
  }
}

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $results_dir/6_final.odb

# the resolved constraints name the slow corner's library in set_driving_cell
set ::clock_tree_built 1
set constraints [open $results_dir/6_final_func.sdc]
set text [regsub -all -line {^(set_driving_cell .*)-library \S+ } [read $constraints] {\1}]
close $constraints
set corner_sdc $reports_dir/eco_timing_$corner.sdc
set output [open $corner_sdc w]
puts -nonewline $output $text
close $output
read_sdc $corner_sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

set pins {}
foreach pattern $registers {
  foreach cell [get_cells -quiet $pattern] {
    lappend pins [get_pins -of_objects $cell -filter "name == D"]
  }
}
if {[llength $pins] == 0} {
  puts "FAIL: no register matches $registers"
  exit 1
}

set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
set report [open $result_file w]
puts $report [format "%-44s %s slack at %s (ps)" register $check $corner]
set failures 0
set worst ""
foreach pin $pins {
  set slack [get_property $pin $property]
  if {$slack eq "" || ![string is double $slack]} {
    puts "FAIL: no $check slack at [get_full_name $pin]"
    incr failures
    continue
  }
  set picoseconds $slack
  puts $report [format "%-44s %8.1f" [get_full_name $pin] $picoseconds]
  if {$worst eq "" || $picoseconds < $worst} {
    set worst $picoseconds
  }
  if {$picoseconds < $margin} {
    puts [format "FAIL: %s %s slack %.1f ps at %s, under %.1f ps" $check $corner $picoseconds [get_full_name $pin] $margin]
    incr failures
  }
}
close $report
puts [format "%s at %s: %d registers, worst slack %.1f ps (%s)" $check $corner [llength $pins] $worst $result_file]
exit [expr {$failures > 0}]
