source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# one corner and one mode a session, since with several corners loaded a fast corner takes the slow one's delays
set mode [setting MODE func]
set resolved_sdc [setting RESOLVED_SDC $results_dir/6_final_$mode.sdc]
set label [setting LABEL ${mode}_$corner]
set corner_sdc $results_dir/6_final_$label.sdc
set reference_sdc $reports_dir/port_insertion_$label.sdc
set result_file $reports_dir/port_insertion_$label.rpt

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

foreach file [list $resolved_sdc $results_dir/6_final.odb $results_dir/6_final.spef] {
  if {![file readable $file]} {
    puts "FAIL: missing input $file"
    exit 1
  }
}

# interfaces whose port registers are measured, and ports whose slack is compared in both forms
set interfaces {}
if {$level eq "girona_ed"} {
  if {$mode eq "func"} {
    set interfaces {
      "event stream" core_clk {stream_ready} {stream_data[*] stream_valid}
      "AHB-Lite" hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready} {hrdata[*] hreadyout hresp}
    }
  }
  set compared_ports {hsel haddr[0] htrans[1] hwdata[0] hready hrdata[0] hreadyout hresp stream_ready stream_data[0]
    stream_data[63] stream_valid}
} else {
  set compared_ports {cfg_enable cfg_window_log2[0] cmd_restart cmd_read_select[0] status_locked status_count[0]
    event_valid event_bin[0] scan_in[0] scan_out[0]}
}

# layout at this corner
set libraries [corner_libraries $corner $mode]
foreach lib $libraries {
  read_liberty $lib
}
read_db $results_dir/6_final.odb

# resolved constraints
set input [open $resolved_sdc]
set resolved_lines [split [read $input] \n]
close $input

# The resolved constraints name the slow corner's library in set_driving_cell, so both forms take the cell from
# the library of the corner loaded here.
set corner_lines {}
foreach line $resolved_lines {
  if {[regexp {^(set_driving_cell .*)-library \S+ -lib_cell (\S+) (.*)$} $line -> head cell tail]} {
    if {![info exists driver_library($cell)]} {
      set cells [get_lib_cells -quiet */$cell]
      if {[llength $cells] == 0} {
        puts "FAIL: no library of corner $corner holds the driving cell $cell"
        exit 1
      }
      set driver_library($cell) [get_name [get_property [lindex $cells 0] library]]
    }
    set line "$head-library $driver_library($cell) -lib_cell $cell $tail"
  }
  lappend corner_lines $line
}
set output [open $reference_sdc w]
puts $output [join $corner_lines \n]
close $output

# port delays against a reference register
set delay_pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{([^\}]+)\}\])$}
set references [dict create]
set port_clocks [dict create]
foreach line $corner_lines {
  if {[string first -reference_pin $line] < 0} {
    continue
  }
  if {![regexp $delay_pattern $line -> command direction value clock options pin ports port]} {
    puts "FAIL: a port delay of an unknown form names a reference pin: $line"
    exit 1
  }
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    puts "FAIL: $clock has port delays against two reference pins, [dict get $references $clock] and $pin"
    exit 1
  }
  dict set references $clock $pin
  dict set port_clocks $port $clock
}
if {[dict size $references] == 0} {
  puts "FAIL: $resolved_sdc names no reference pin"
  exit 1
}
dict for {clock name} $references {
  if {[llength [get_pins -quiet $name]] != 1} {
    fail "reference pin $name of $clock not found"
  }
}
if {[llength $failures] > 0} {
  exit 1
}

set ::clock_tree_built 1
read_sdc -mode reference $reference_sdc
read_spef -name layout $results_dir/6_final.spef
define_scene reference -mode reference -liberty $libraries -spef layout

# clock arrivals
# As the constraints take it: the arrival of the clock's rising edge at a rising clock pin, midway between early
# and late, from the clock's edge.
proc clock_arrival {pin clock scene} {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $name"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  list [expr {$early - $edge}] [expr {$late - $edge}] [expr {($early + $late) / 2.0 - $edge}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# reference registers
set insertions [dict create]
set reference_rows {}
dict for {clock name} $references {
  if {[catch {clock_arrival [get_pins $name] $clock reference} arrival]} {
    fail $arrival
    continue
  }
  lassign $arrival early late midway
  dict set insertions $clock [list $early $late $midway]
  lappend reference_rows [format "%-10s %9.2f %9.2f %9.2f  %s" $clock $early $late $midway $name]
}

# port registers
# The registers directly behind the inputs and ahead of the outputs, less clock gates and macros, which the
# constraints do not count as sinks of the tree.
set register_rows {}
foreach {interface clock inputs outputs} $interfaces {
  set clock_pins [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_clock_gate]} {
      continue
    }
    dict set clock_pins [get_full_name $inst] $pin
  }
  set input_ports [get_ports -quiet $inputs]
  set output_ports [get_ports -quiet $outputs]
  if {[llength $input_ports] == 0 || [llength $output_ports] == 0} {
    fail "$interface ports not found"
    continue
  }
  set found [dict create]
  set others [dict create]
  foreach pin [concat [get_fanout -from $input_ports -endpoints_only] [get_fanin -to $output_ports -startpoints_only]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_property $pin instance]]
    if {[dict exists $clock_pins $inst]} {
      dict set found $inst [dict get $clock_pins $inst]
    } else {
      dict set others $inst 1
    }
  }
  if {[dict size $found] == 0} {
    fail "no $clock register behind or ahead of the $interface ports"
    continue
  }
  set arrivals {}
  foreach {inst pin} $found {
    if {[catch {clock_arrival $pin $clock reference} arrival]} {
      fail $arrival
      continue
    }
    lappend arrivals [lindex $arrival 2]
  }
  if {[llength $arrivals] < [dict size $found]} {
    continue
  }
  lappend register_rows [format "%-14s %-10s %9d %9.2f %9.2f %9.2f %8d" $interface $clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] [dict size $others]]
}

# constraints referred to the clock pins
# Each port delay takes the insertion at its reference register, added at an input and taken off at an output,
# the same figure for -min and -max.
if {[llength $failures] == 0} {
  set figures [lmap {clock insertion} $insertions {
    format "%s %.4f ps at %s" $clock [lindex $insertion 2] [dict get $references $clock]
  }]
  set clock_lines [list "# $level at $corner, port delays referred to the clock pins, with the insertion at each reference register (midway between early and late) added to the input delays and taken off the output delays: [join $figures {, }]"]
  set converted 0
  foreach line $corner_lines {
    if {[regexp $delay_pattern $line -> command direction value clock options pin ports port]} {
      set insertion [lindex [dict get $insertions $clock] 2]
      set value [expr {$direction eq "input" ? $value + $insertion : $value - $insertion}]
      set line [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command $value $clock $options $ports]
      incr converted
    }
    lappend clock_lines $line
  }
  set output [open $corner_sdc w]
  puts $output [join $clock_lines \n]
  close $output
  puts "$corner_sdc: $converted port delays referred to the clock pins"

  read_sdc -mode clock $corner_sdc
  define_scene clock -mode clock -liberty $libraries -spef layout
}

# both forms through the compared ports
# The reference form times a late path from the late arrival at the reference pin and an early path from the
# early one, and credits the pessimism common to its clock path and the launch or capture clock's, so the
# clock form's slack exceeds it by half the reference pin's early to late spread less that credit.
set comparison_rows {}
if {[llength $failures] == 0} {
  foreach port $compared_ports {
    if {![dict exists $port_clocks $port]} {
      fail "$port has no port delay against a reference pin"
      continue
    }
    set clock [dict get $port_clocks $port]
    lassign [dict get $insertions $clock] early late
    set half_spread [expr {($late - $early) / 2.0}]
    foreach side {max min} {
      set reference_ends [find_timing_paths -through [get_ports $port] -path_delay $side -scenes reference]
      if {[llength $reference_ends] == 0} {
        fail "no $side path through $port in the reference form"
        continue
      }
      set reference_end [lindex $reference_ends 0]
      set startpoint [get_property $reference_end startpoint]
      set endpoint [get_property $reference_end endpoint]
      set clock_ends [find_timing_paths -from $startpoint -through [get_ports $port] -to $endpoint -path_delay $side \
        -scenes clock]
      if {[llength $clock_ends] == 0} {
        fail "no $side path through $port in the clock form"
        continue
      }
      set reference_slack [get_property $reference_end slack]
      set clock_slack [get_property [lindex $clock_ends 0] slack]
      set credit [expr {abs([sta::time_sta_ui [$reference_end check_crpr]])}]
      set difference [expr {$clock_slack - $reference_slack}]
      set expected [expr {$half_spread - $credit}]
      lappend comparison_rows [format "%-18s %-5s %-10s %10.3f %10.3f %9.3f %9.3f %9.3f" $port \
        [expr {$side eq "max" ? "setup" : "hold"}] $clock $reference_slack $clock_slack $difference $credit $expected]
      if {abs($difference - $expected) > 0.01} {
        fail [format "%s %s slack moves %.3f ps between the forms, not %.3f ps" $port $side $difference $expected]
      }
    }
  }

  puts ""
  foreach port [list [lindex $compared_ports 0] [lindex $compared_ports end]] {
    foreach scene {reference clock} {
      puts "report_checks through $port, $scene form"
      report_checks -through [get_ports $port] -path_delay min_max -scenes $scene -format end -digits 3
    }
  }
}

# results
set lines {}
lappend lines "Port insertion of $level in $mode mode at $corner, from [file tail $resolved_sdc], in ps"
lappend lines ""
lappend lines [format "%-10s %9s %9s %9s  %s" clock early late midway "reference pin"]
lappend lines {*}$reference_rows
if {[llength $register_rows] > 0} {
  lappend lines ""
  lappend lines "Port registers, midway arrival at their clock pins, with other registers and macros on the ports counted apart"
  lappend lines [format "%-14s %-10s %9s %9s %9s %9s %8s" interface clock registers min mean max others]
  lappend lines {*}$register_rows
}
if {[llength $comparison_rows] > 0} {
  lappend lines ""
  lappend lines "Slack through the compared ports, reference form against clock form, and the expected difference"
  lappend lines [format "%-18s %-5s %-10s %10s %10s %9s %9s %9s" port check clock reference "clock pin" \
    difference crpr expected]
  lappend lines {*}$comparison_rows
}
set output [open $result_file w]
puts $output [join $lines \n]
close $output
puts ""
puts [join $lines \n]

puts ""
if {[llength $failures] > 0} {
  file delete $corner_sdc
  puts "port insertion of $level in $mode mode at $corner: failed, [llength $failures] faults"
  exit 1
}
puts "port insertion of $level in $mode mode at $corner: passed"
