source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# design files
set lane_netlist [setting LANE_NETLIST $lane_dir/6_final.v]
set lane_parasitics [setting LANE_PARASITICS $lane_dir/6_final.spef]
set top_stage [setting TOP_STAGE 6_final]
set top_netlist [setting TOP_NETLIST $results_dir/$top_stage.v]
set top_parasitics [setting TOP_PARASITICS $results_dir/$top_stage.spef]
set sdc_file [setting SDC_FILE constraints/${level}_func.sdc]

# limits of the specification, in ps
set forwarded_insertion_limit 120.0
set forwarded_spread_limit 60.0
set data_offset_limit 60.0
set block_insertion_limit 650.0
set lane_insertion_limit 380.0
set partition_skew_limit 60.0
set block_skew_limit 120.0
# each memory clock pin leads the registers that launch the memory's inputs on that pin by at least this much
set memory_lead_limit 40.0
set capture_flop_count 129
# the core_clk limits bind at the slow corner, and the other corners are reported; the memories' lead binds at the
# slow and fast corners
set core_clock_corners {SS}
set memory_lead_corners {SS FF}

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
  set placements {""}
  set inputs [list $lane_netlist $lane_parasitics $sdc_file]
} else {
  puts "FAIL: no clock skew targets for level $level"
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
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$level eq "girona_ed"} {
  read_spef $top_parasitics
  foreach placement $placements {
    read_spef -path $placement $lane_parasitics
  }
} else {
  read_spef $lane_parasitics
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

# arrivals
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

proc clock_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![finite $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc data_arrival {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[finite $value]} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    error "no data arrival at [get_full_name $pin]"
  }
  tcl::mathfunc::$side {*}$values
}

# A placement's pins are the partition pins that the hierarchical link keeps. Such a pin takes the arrival of
# its net's driver at the top, so the top's wire up to the lane counts inside the lane.
proc boundary_pin {placement name} {
  if {$placement eq ""} {
    set pin [get_ports -quiet $name]
  } else {
    set pin [get_pins -quiet $placement/$name]
  }
  if {[llength $pin] != 1} {
    error "no pin $name on [placement_label $placement]"
  }
  return $pin
}

proc placement_label {placement} {
  expr {$placement eq "" ? $::level : $placement}
}

proc prefix {placement} {
  expr {$placement eq "" ? "" : "$placement/"}
}

proc instance_pin {inst port} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin name] eq $port} {
      return $pin
    }
  }
  error "[get_full_name $inst] has no pin $port"
}

proc range_of {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# capture flops' clock pins by placement
set capture_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string first u_capture. $name] < 0} {
    continue
  }
  foreach placement $placements {
    if {[string match "[prefix $placement]u_capture.*" $name]} {
      dict lappend capture_pins $placement $pin
    }
  }
}

set location [expr {$level eq "girona_ed" ? "flat, lanes from $lane_netlist" : "alone"}]
puts ""
puts "Clock skew of $level at $corner ($location)"
puts "Insertion and skew are late arrivals with the constraints' derates; data offsets are checked late and early."

# forwarded clock
puts ""
puts "Forwarded clock, from each lane's fwd_clk pin to its capture flops"
puts [format "%-10s %6s %10s %8s %8s %12s %8s  %s" placement flops "insertion" "" spread "data offset" "" "worst bit"]
puts [format "%-10s %6s %10s %8s %8s %12s %8s" "" "" min max "" late early]
foreach placement $placements {
  set label [placement_label $placement]
  set clock_pin [boundary_pin $placement fwd_clk]
  set pin_late [clock_arrival $clock_pin max]
  set pin_early [clock_arrival $clock_pin min]
  set insertions {}
  set worst_late 0.0
  set worst_early 0.0
  set worst_bit ""
  set worst_size -1.0
  set flops 0
  set pins {}
  if {[dict exists $capture_pins $placement]} {
    set pins [dict get $capture_pins $placement]
  }
  foreach pin $pins {
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    incr flops
    set local [string range $name [string length [prefix $placement]] end]
    if {[regexp {^u_capture\.data\[(\d+)\]} $local -> bit]} {
      set data_name rx_data\[$bit\]
    } elseif {[regexp {^u_capture\.valid} $local]} {
      set data_name rx_valid
    } else {
      fail "$name is a capture flop with no receive pin of its name"
      continue
    }
    set late [expr {[clock_arrival $pin max] - $pin_late}]
    set early [expr {[clock_arrival $pin min] - $pin_early}]
    lappend insertions $late

    # data bit against its own flop's clock
    set data_pin [boundary_pin $placement $data_name]
    set d_pin [instance_pin $inst D]
    if {[lsearch -exact [get_full_name [get_fanout -from $data_pin -endpoints_only -flat]] [get_full_name $d_pin]] < 0} {
      fail "$label/$data_name does not reach $name"
      continue
    }
    set offset_late [expr {[data_arrival $d_pin max] - [data_arrival $data_pin max] - $late}]
    set offset_early [expr {[data_arrival $d_pin min] - [data_arrival $data_pin min] - $early}]
    foreach offset [list $offset_late $offset_early] {
      if {abs($offset) > $worst_size} {
        set worst_size [expr {abs($offset)}]
        set worst_bit $data_name
      }
    }
    if {abs($offset_late) > abs($worst_late)} {
      set worst_late $offset_late
    }
    if {abs($offset_early) > abs($worst_early)} {
      set worst_early $offset_early
    }
  }
  if {$flops == 0} {
    fail "$label has no capture flops"
    continue
  }
  lassign [range_of $insertions] least most
  set spread [expr {$most - $least}]
  puts [format "%-10s %6d %10.1f %8.1f %8.1f %12.1f %8.1f  %s" $label $flops $least $most $spread \
    $worst_late $worst_early $worst_bit]

  if {$flops != $capture_flop_count} {
    fail "$label has $flops capture flops, not $capture_flop_count"
  }
  if {$most > $forwarded_insertion_limit} {
    fail [format "%s forwarded-clock insertion %.1f ps is over %.0f ps" $label $most $forwarded_insertion_limit]
  }
  if {$spread > $forwarded_spread_limit} {
    fail [format "%s capture flops spread %.1f ps, over %.0f ps" $label $spread $forwarded_spread_limit]
  }
  if {$worst_size > $data_offset_limit} {
    fail [format "%s/%s lands %.1f ps from its clock, over %.0f ps" $label $worst_bit $worst_size $data_offset_limit]
  }
}

# core_clk registers by partition
# Clock gates are no registers of the tree, and the memories' clock pins, tapped early for their hold, are
# reported apart.
set partition_pins [dict create]
set memory_pins {}
set falling 0
set gates 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set rising($pin) 1
}
# Both clock pins of each lane carry the core clock, and all_registers follows the clock network past the
# constant that test_mode puts on the forwarded clock mux, where timing stops. Registers that a forwarded clock
# reaches are therefore left out of core_clk here.
set forwarded_clocks [get_clocks -quiet fwd_clk*]
if {[llength $forwarded_clocks] > 0} {
  foreach pin [all_registers -clock $forwarded_clocks -edge_triggered -clock_pins] {
    set forwarded($pin) 1
  }
}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[info exists forwarded($pin)]} {
    continue
  }
  if {![info exists rising($pin)]} {
    incr falling
    continue
  }
  set inst [get_property $pin instance]
  if {[get_property $inst is_clock_gate]} {
    incr gates
    continue
  }
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    lappend memory_pins $pin
    continue
  }
  set partition top
  foreach placement $placements {
    if {[string match "[prefix $placement]*" [get_full_name $pin]]} {
      set partition [placement_label $placement]
    }
  }
  dict lappend partition_pins $partition $pin
}
if {$falling > 0} {
  fail "$falling core_clk registers take the falling edge, which this check does not measure"
}
# A memory with separate read and write clocks counts once above; every clock pin of each memory is taken here.
if {[info exists memory_clock_inputs]} {
  set memory_pins {}
  dict for {master clocks} $memory_clock_inputs {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
      foreach port [dict keys $clocks] {
        lappend memory_pins [instance_pin $inst $port]
      }
    }
  }
}

set binding [expr {$corner in $core_clock_corners}]
set root [boundary_pin "" core_clk]
set root_late [clock_arrival $root max]
set block_late {}
puts ""
puts "core_clk, from the block pin and from each lane's core_clk pin[expr {$binding ? {} : {, reported only}}]"
puts [format "%-10s %9s %10s %8s %14s %12s %8s" partition registers "from block" "" "block to lane" "from lane" skew]
puts [format "%-10s %9s %10s %8s %14s %12s" "" "" min max pin max]
foreach partition [concat top [lmap placement $placements {placement_label $placement}]] {
  if {![dict exists $partition_pins $partition]} {
    if {$partition ne "top" || $level eq "girona_ed"} {
      fail "$partition has no core_clk registers"
    }
    continue
  }
  set arrivals [lmap pin [dict get $partition_pins $partition] {clock_arrival $pin max}]
  lassign [range_of $arrivals] earliest latest
  set skew [expr {$latest - $earliest}]
  lappend block_late $earliest $latest
  set least [expr {$earliest - $root_late}]
  set most [expr {$latest - $root_late}]
  if {$partition eq "top" || $level eq "ed_lane"} {
    set share ""
    set within ""
    set within_most $most
  } else {
    set lane_late [clock_arrival [boundary_pin $partition core_clk] max]
    set share [format %.1f [expr {$lane_late - $root_late}]]
    set within_most [expr {$latest - $lane_late}]
    set within [format %.1f $within_most]
  }
  puts [format "%-10s %9d %10.1f %8.1f %14s %12s %8.1f" $partition [llength $arrivals] $least $most $share $within $skew]

  if {!$binding} {
    continue
  }
  if {$partition ne "top" && $within_most > $lane_insertion_limit} {
    fail [format "%s core_clk insertion within the lane %.1f ps is over %.0f ps" $partition $within_most $lane_insertion_limit]
  }
  if {$level eq "girona_ed" && $most > $block_insertion_limit} {
    fail [format "%s core_clk insertion %.1f ps is over %.0f ps" $partition $most $block_insertion_limit]
  }
  if {$skew > $partition_skew_limit} {
    fail [format "%s core_clk skew %.1f ps is over %.0f ps" $partition $skew $partition_skew_limit]
  }
}
if {$level eq "ed_lane"} {
  puts "core_clk across the block is not measured on the lane alone"
} elseif {[llength $block_late] > 0} {
  lassign [range_of $block_late] earliest latest
  set skew [expr {$latest - $earliest}]
  set count [tcl::mathop::+ {*}[lmap {partition pins} $partition_pins {llength $pins}]]
  puts [format "%-10s %9d %10.1f %8.1f %14s %12s %8.1f" block $count [expr {$earliest - $root_late}] \
    [expr {$latest - $root_late}] "" "" $skew]
  if {$binding && $skew > $block_skew_limit} {
    fail [format "core_clk skew across the block %.1f ps is over %.0f ps" $skew $block_skew_limit]
  }
}
if {$gates > 0} {
  puts "left out: $gates clock gates"
}

# memories
if {[llength $memory_pins] > 0} {
  set arrivals [lmap pin $memory_pins {expr {[clock_arrival $pin max] - $root_late}}]
  lassign [range_of $arrivals] least most
  set line [format "memory clock pins: %d, from the block pin %.1f to %.1f ps" [llength $arrivals] $least $most]
  if {[dict exists $partition_pins top]} {
    set top_arrivals [lmap pin [dict get $partition_pins top] {clock_arrival $pin max}]
    set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals] - $root_late}]
    set memory_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    append line [format ", on average %.1f ps ahead of the top's registers" [expr {$top_mean - $memory_mean}]]
  }
  puts $line

  # each memory clock pin against the registers that launch the inputs that it captures, late arrivals against
  # late ones as for skew, and early against early
  set lead_binding [expr {$corner in $memory_lead_corners}]
  puts ""
  puts "Memory clock pins: lead over the earliest register that launches an input captured on the pin[expr {$lead_binding ? {} : {, reported only}}]"
  puts [format "%-44s %7s %9s %7s %7s  %s" "memory clock pin" launch "from block" late early "earliest register"]
  set leads {}
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $memory_pins] {
    set inst [get_property $pin instance]
    set name [get_full_name $pin]
    set master [get_property $inst ref_name]
    set port [get_property $pin name]
    if {![dict exists $memory_clock_inputs $master $port]} {
      fail "$name: no inputs are listed for $master pin $port"
      continue
    }
    set inputs {}
    foreach pattern [dict get $memory_clock_inputs $master $port] {
      foreach input [get_pins -quiet [get_full_name $inst]/$pattern] {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 0} {
      fail "$name: no inputs match [dict get $memory_clock_inputs $master $port]"
      continue
    }
    set launch {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      if {[get_property $start is_register_clock]} {
        lappend launch $start
      }
    }
    if {[llength $launch] == 0} {
      fail "$name: no register launches its inputs"
      continue
    }
    set earliest ""
    foreach start $launch {
      set late [clock_arrival $start max]
      if {$earliest eq "" || $late < [lindex $earliest 0]} {
        set earliest [list $late [clock_arrival $start min] [get_full_name $start]]
      }
    }
    set early [tcl::mathfunc::min {*}[lmap start $launch {clock_arrival $start min}]]
    set lead_late [expr {[lindex $earliest 0] - [clock_arrival $pin max]}]
    set lead_early [expr {$early - [clock_arrival $pin min]}]
    lappend leads $lead_late
    puts [format "%-44s %7d %9.1f %7.1f %7.1f  %s" $name [llength $launch] [expr {[clock_arrival $pin max] - $root_late}] \
      $lead_late $lead_early [lindex $earliest 2]]
    if {$lead_binding && $lead_late < $memory_lead_limit} {
      fail [format "%s leads its launching registers by %.1f ps, under %.0f ps" $name $lead_late $memory_lead_limit]
    }
  }
  if {[llength $leads] > 0} {
    lassign [range_of $leads] least most
    puts [format "memory leads: %d pins, %.1f to %.1f ps late against late" [llength $leads] $least $most]
  }
}

puts ""
if {[llength $failures] > 0} {
  puts "clock skew of $level at $corner: failed, [llength $failures] faults"
  exit 1
}
puts "clock skew of $level at $corner: passed"
