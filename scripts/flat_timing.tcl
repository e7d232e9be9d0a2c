source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# design files
set mode [setting MODE func]
set lane_netlist [setting LANE_NETLIST $lane_dir/6_final.v]
set lane_parasitics [setting LANE_PARASITICS $lane_dir/6_final.spef]
set top_stage [setting TOP_STAGE 6_final]
set top_netlist [setting TOP_NETLIST $results_dir/$top_stage.v]
set top_parasitics [setting TOP_PARASITICS $results_dir/$top_stage.spef]
# Each mode's constraints as the level's layout resolved them. Port budgets count from the mean clock arrival of
# the registers that a level's own sign-off sees, which at the top leaves the lanes' registers out; read afresh
# on the flat design, the constraints would count the lanes' later registers in and move the tester's edge for
# the top's ports by some 100 ps in shift mode (seen as a 2.4 ps hold miss on stream_data at FF).
set sdc_file [setting SDC_FILE $results_dir/${top_stage}_$mode.sdc]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# placements of the lane
if {$level eq "girona_ed"} {
  set placements {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend placements u_lane_$lane
  }
  set inputs [list $top_netlist $top_parasitics $lane_netlist $lane_parasitics $sdc_file]
} elseif {$level eq "ed_lane"} {
  set placements {}
  set inputs [list $lane_netlist $lane_parasitics $sdc_file]
} else {
  puts "FAIL: no flat timing for level $level"
  exit 1
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL: missing input $file"
    exit 1
  }
}

# flat design
# The lane is linked from its netlist inside each placement, so its Liberty view and abstract stay out.
foreach lib [corner_libraries $corner] {
  if {![string match ed_lane_* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  if {![string match ed_lane* [file tail $lef]]} {
    read_lef $lef
  }
}
read_verilog $lane_netlist
if {$level eq "girona_ed"} {
  read_verilog $top_netlist
}
link_design -hier $level

set ::clock_tree_built 1
# The resolved constraints name the slow corner's library in set_driving_cell; the cell is taken from the corner
# loaded here.
set constraints [open $sdc_file]
set text [regsub -all -line {^(set_driving_cell .*)-library \S+ } [read $constraints] {\1}]
close $constraints
set corner_sdc [file join $reports_dir flat_timing_${mode}_$corner.sdc]
set output [open $corner_sdc w]
puts -nonewline $output $text
close $output
read_sdc $corner_sdc
set_propagated_clock [all_clocks]

# lane crossings
# A lane's forwarded clock meets core_clk only inside the lane. The top's own constraints see the lane as its
# timing view and carry no bound for those crossings; the hand-off's functional constraints carry the lane's, and
# flat timing reads them there. Constraints without all 32 bounds fail here, since a chip timing the block flat
# with them would time the crossings as one-cycle paths with hold checks.
proc constraint_lines {file} {
  set input [open $file]
  set lines [split [read $input] \n]
  close $input
  set all {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file readable $sourced]} {
      lappend all {*}[constraint_lines $sourced]
    } else {
      lappend all $line
    }
  }
  return $all
}
if {$level eq "girona_ed" && $mode eq "func"} {
  set bounds 0
  set bound_line {^set_(max_delay [0-9.]+ -ignore_clock_latency|false_path -hold) -from \[get_clocks (fwd_clk_[0-7]|core_clk)\] -to \[get_clocks (core_clk|fwd_clk_[0-7])\]$}
  foreach line [constraint_lines $sdc_file] {
    if {[regexp $bound_line [string trim $line]]} {
      incr bounds
    }
  }
  if {$bounds != 4 * $lane_count} {
    fail "the constraints carry $bounds of the lanes' [expr {4 * $lane_count}] crossing bounds"
  }
}

if {$level eq "girona_ed"} {
  read_spef $top_parasitics
  foreach placement $placements {
    read_spef -path $placement $lane_parasitics
  }
} else {
  read_spef $lane_parasitics
}

# each placement holds the lane's logic, not an empty box
foreach placement $placements {
  if {[llength [get_cells -quiet $placement/*]] == 0} {
    fail "$placement holds no cells"
  }
}

# loaded nets without parasitics
# Constant nets and outputs that drive nothing carry no timing, so they are left out.
proc parasitic_gaps {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set counts 0
  set gaps {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      incr counts
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set name [string map {\\[ [ \\] ]} $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set port [get_ports -quiet $name]
      if {[llength $port] == 0} {
        lappend gaps $name
        continue
      }
      set pin [sta::get_port_pin $port]
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [llength [sta::net_load_pins $net]] == 0} {
      continue
    }
    lappend gaps $name
  }
  if {$counts == 0} {
    error "report_parasitic_annotation printed no counts"
  }
  return $gaps
}

set gaps [parasitic_gaps]
if {[llength $gaps] > 0} {
  fail "[llength $gaps] loaded nets have no parasitics, such as [join [lrange $gaps 0 4] {, }]"
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

set location [expr {$level eq "girona_ed" ? "flat, lanes from $lane_netlist" : "alone"}]
puts ""
puts "Timing of $level in $mode mode at $corner ($location)"
puts [format "%-6s %10s %12s %10s" check "WNS ps" "TNS ps" failing]

# summary
set worst_ends [dict create]
foreach {side check} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {![finite $worst]} {
    fail "no $check paths are timed"
    continue
  }
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  puts [format "%-6s %10.2f %12.2f %10d" $check $worst $total $failing]
  if {$worst < 0.0} {
    fail [format "%s slack %.2f ps at %d endpoints, %.2f ps in all" $check $worst $failing $total]
  }
  dict set worst_ends $check [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
}

# worst slack of each path group
puts ""
puts [format "%-16s %10s %10s" "path group" setup hold]
set groups [dict create]
dict for {check ends} $worst_ends {
  foreach end $ends {
    dict set groups [$end path_group_name] $check [get_property $end slack]
  }
}
foreach group [lsort [dict keys $groups]] {
  set row [list $group]
  foreach check {setup hold} {
    if {[dict exists $groups $group $check]} {
      lappend row [format %.2f [dict get $groups $group $check]]
    } else {
      lappend row -
    }
  }
  puts [format "%-16s %10s %10s" {*}$row]
}

# worst paths
dict for {check ends} $worst_ends {
  if {[llength $ends] == 0} {
    fail "no $check path to report"
    continue
  }
  set endpoint [get_property [lindex $ends 0] endpoint]
  puts ""
  puts "Worst $check path"
  report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -to $endpoint -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 2
}

puts ""
if {[llength $failures] > 0} {
  puts "flat timing of $level in $mode mode at $corner: failed, [llength $failures] faults"
  exit 1
}
puts "flat timing of $level in $mode mode at $corner: passed"
