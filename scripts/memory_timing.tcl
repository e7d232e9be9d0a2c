source flow/settings.tcl

# setup at a slow corner, or hold at a fast one, at each memory clock gate's enable and at the inputs that each
# memory clock pin captures, and the clock slew at each memory clock pin, on the routed block; one corner a session
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]
# the specification's clock slew limit, in ps
set clock_slew_limit 60.0
set check [expr {[string match FF* $corner] ? "hold" : "setup"}]
set result_file $reports_dir/memory_timing_$corner.rpt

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
set corner_sdc $reports_dir/memory_timing_$corner.sdc
set output [open $corner_sdc w]
puts -nonewline $output $text
close $output
read_sdc $corner_sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
set failures 0

proc worst_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $::property]
    if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e9} {
      puts "FAIL: no $::check slack at [get_full_name $pin]"
      incr ::failures
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

set block [ord::get_db_block]
set report [open $result_file w]
puts $report [format "%-44s %10s %10s %8s  %s" "memory clock pin" "gate ENA" "inputs" "slew" "worst input"]
set gate_worst ""
set input_worst ""
set slew_worst ""
set pins 0
dict for {master clocks} $memory_clock_inputs {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    dict for {port patterns} $clocks {
      incr pins
      set name [$inst getName]/$port
      # the gate that drives the pin
      set driver ""
      foreach iterm [[[$inst findITerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
        puts "FAIL: $name is not driven by a clock gate"
        incr failures
        continue
      }
      set gate [worst_slack [get_pins [$driver getName]/ENA]]
      set inputs {}
      foreach pattern $patterns {
        foreach pin [get_pins -quiet [$inst getName]/$pattern] {
          lappend inputs $pin
        }
      }
      set data [worst_slack $inputs]
      set clock_pin [get_pins [$inst getName]/$port]
      set slew [expr {max([get_property $clock_pin slew_max_rise], [get_property $clock_pin slew_max_fall])}]
      if {$gate eq "" || $data eq ""} {
        continue
      }
      puts $report [format "%-44s %10.1f %10.1f %8.1f  %s" $name [lindex $gate 0] [lindex $data 0] $slew [lindex $data 1]]
      if {$slew > $clock_slew_limit} {
        puts [format "FAIL: clock slew %.1f ps at %s at %s, over %.0f ps" $slew $name $corner $clock_slew_limit]
        incr failures
      }
      if {$slew_worst eq "" || $slew > [lindex $slew_worst 0]} {
        set slew_worst [list $slew $name]
      }
      foreach {kind worst} [list gate $gate input $data] {
        if {[lindex $worst 0] < $margin} {
          puts [format "FAIL: %s %s slack %.1f ps at %s, under %.1f ps" $check $corner [lindex $worst 0] [lindex $worst 1] $margin]
          incr failures
        }
      }
      if {$gate_worst eq "" || [lindex $gate 0] < [lindex $gate_worst 0]} {
        set gate_worst $gate
      }
      if {$input_worst eq "" || [lindex $data 0] < [lindex $input_worst 0]} {
        set input_worst $data
      }
    }
  }
}
close $report
if {$pins != 36} {
  puts "FAIL: $pins memory clock pins found, not 36"
  incr failures
}
if {$gate_worst ne "" && $input_worst ne ""} {
  puts [format "%s at %s: %d memory clock pins, worst gate enable %.1f ps (%s), worst memory input %.1f ps (%s) (%s)" \
    $check $corner $pins [lindex $gate_worst 0] [lindex $gate_worst 1] [lindex $input_worst 0] [lindex $input_worst 1] $result_file]
  puts [format "clock slew at %s: at most %.1f ps at a memory clock pin (%s), limit %.0f ps" $corner [lindex $slew_worst 0] \
    [lindex $slew_worst 1] $clock_slew_limit]
}
exit [expr {$failures > 0}]
