set block [ord::get_db_block]
set db [ord::get_db]

proc place_at {inst x y} {
  $inst setLocation [dbu [snap $x 0.054]] [dbu [snap $y 0.27]]
  $inst setPlacementStatus PLACED
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_at $inst $x $y
  return $inst
}

proc add_driver {master name x y input_net} {
  set inst [add_cell $master $name $x $y]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $net
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMax]]
}

# points at equal steps along a path of corners, no step longer than the limit
proc points_along {corners limit} {
  set lengths {}
  set total 0.0
  foreach {x1 y1} [lrange $corners 0 end-2] {x2 y2} [lrange $corners 2 end] {
    if {$x2 eq ""} {
      break
    }
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set steps [expr {int(ceil($total / $limit))}]
  set points {}
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$total * $step / $steps}]
    set index 0
    foreach length $lengths {
      if {$along <= $length} {
        break
      }
      set along [expr {$along - $length}]
      incr index
    }
    lassign [lrange $corners [expr {2 * $index}] [expr {2 * $index + 3}]] x1 y1 x2 y2
    set share [expr {$along / [lindex $lengths $index]}]
    lappend points [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]
  }
  return $points
}

set trunk_cells {}
set trunk_nets {}
set receive_cells {}
set receive_nets {}

# the scan clock mux's output feeds both clock pins of every lane and the top's own registers
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set mux [$block findInst u_core_clock_mux.u_select]
set mux_inverter [$block findInst u_core_clock_mux.u_test_mode_inv]
set clock_net [[$mux findITerm Y] getNet]
set lane_pins [dict create]
set top_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
    regexp {u_lane_([0-9]+)$} [[$iterm getInst] getName] -> lane
    dict lappend lane_pins $lane $iterm
  } else {
    lappend top_loads $iterm
  }
}
if {[dict size $lane_pins] != $lane_count} {
  error "the core clock reaches [dict size $lane_pins] lanes, the block has $lane_count"
}
dict for {lane pins} $lane_pins {
  if {[lsort [lmap pin $pins {[$pin getMTerm] getName}]] ne {core_clk scan_clk}} {
    error "lane $lane takes the core clock on [lmap pin $pins {[$pin getMTerm] getName}], not on core_clk and scan_clk"
  }
}

set pin_x {}
foreach lane [lsort -integer [dict keys $lane_pins]] {
  foreach pin [dict get $lane_pins $lane] {
    if {[[$pin getMTerm] getName] eq "core_clk"} {
      lassign [pin_centre $pin] x lane_top
      lappend pin_x $x
    }
  }
}
set centre_x [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}]
set branch_y [expr {$lane_top + $trunk_branch_rise}]

# the feed runs west above the bank columns, clear of the memories
set memory_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set memory_top [expr {max($memory_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set feed_y [expr {$memory_top + $trunk_feed_clearance}]

# mux, root and feed from the pin to the centre
set port_x [lindex [pin_centre $clock_port] 0]
set die_top [microns [[$block getDieArea] yMax]]
set root_y [expr {$die_top - $core_margin - 1.0}]
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
place_at $mux [expr {$port_x - 2.0}] $root_y
place_at $mux_inverter [expr {$port_x - 4.0}] $root_y
set_dont_touch [$mux getName]
set feed_net [add_driver $trunk_buffer trunk_root $port_x $root_y $clock_net]
set corners [list $port_x $root_y $port_x $feed_y $centre_x $feed_y $centre_x $branch_y]
set stage 0
foreach {x y} [points_along $corners $trunk_segment] {
  set feed_net [add_driver $trunk_buffer trunk_feed_[incr stage] $x $y $feed_net]
}

# equal branches: each node halves its lanes, and a node with two lanes drives their pins
proc branch {lanes input_net name} {
  set xs [lmap lane $lanes {lindex $::pin_x $lane}]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set net [add_driver $::trunk_buffer $name $x $::branch_y $input_net]
  set half [expr {[llength $lanes] / 2}]
  foreach part [list [lrange $lanes 0 $half-1] [lrange $lanes $half end]] side {west east} {
    if {[llength $part] == 1} {
      move_loads [dict get $::lane_pins [lindex $part 0]] $net
    } else {
      branch $part $net ${name}_$side
    }
  }
  return $net
}
set centre_net [branch [lsort -integer [dict keys $lane_pins]] $feed_net trunk_centre]

# top registers
# The top's own registers hang on the builder's tree below a root at the centre. The builder reads the lanes'
# insertion from their timing views and balances these registers to the lanes' registers.
set top_root [add_cell $trunk_buffer top_clock_root [expr {$centre_x + 2.0}] $branch_y]
set top_net [odb::dbNet_create $block top_core_clock]
[$top_root findITerm A] connect $centre_net
[$top_root findITerm Y] connect $top_net
move_loads $top_loads $top_net
set_dont_touch [$top_root getName]

# receive clocks
# Each fwd_clk port gets a port buffer of the same cell as its lane's data bits, in the same strip, so that the
# timing at the block pins carries over to the lane pins.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set data_buffer [[lindex [[[$block findBTerm rx_valid_$lane] getNet] getITerms] 0] getInst]
  set port [$block findBTerm fwd_clk_$lane]
  lassign [pin_centre $port] x y
  set buffer [add_cell [[$data_buffer getMaster] getName] fwd_port_buffer_$lane $x \
    [microns [lindex [$data_buffer getLocation] 1]]]
  set net [odb::dbNet_create $block fwd_port_clock_$lane]
  move_loads [[$port getNet] getITerms] $net
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $net
  lappend receive_cells $buffer
  lappend receive_nets [$port getNet] $net
}
global_connect

# memories
# The builder gives each memory clock pin a leaf buffer of its own. Once the tree stands, that buffer takes its
# clock from levels higher up, so that the memories are clocked ahead of their banks' registers and their
# 50 ps hold needs few buffers.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_memory_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isBlock] && [$master getName] ne $::lane_master && [regexp {clk$} [[$iterm getMTerm] getName]]}
}

proc after_clock_tree {} {
  set leaves {}
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [is_memory_clock $pin]} {
        set driver [driver_of [$pin getNet]]
        if {[string match ICG* [[$driver getMaster] getName]]} {
          lappend gates $driver $pin
        } else {
          lappend leaves $driver
        }
      }
    }
  }
  if {[llength $gates] > 0} {
    report_memory_leads $gates
  }

  set passed {}
  foreach leaf [lsort -unique $leaves] {
    foreach load [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$load isOutputSignal] && ![is_memory_clock $load]} {
        error "leaf [$leaf getName] drives [[$load getInst] getName] beside memory clock pins"
      }
    }
    set input [$leaf findITerm A]
    for {set level 0} {$level < $::memory_clock_lead} {incr level} {
      set parent [driver_of [$input getNet]]
      if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
        break
      }
      set net [[$parent findITerm A] getNet]
      $input disconnect
      $input connect $net
      lappend passed $parent
    }
  }

  # buffers left with no load
  foreach parent [lsort -unique $passed] {
    set output [[$parent findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $output
    }
  }
}

# Where a clock gate drives a memory clock pin, the builder has already clocked the gate early: it reads the
# memory views' insertion delay at the pin (tree_builder_views) and balances the pin, through its gate, that much
# ahead of the registers. The tree step reports each pin's lead over the registers that launch its inputs.
proc launch_clock_pins {pin} {
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  set clock [[$pin getMTerm] getName]
  if {![dict exists $::memory_clock_inputs $master $clock]} {
    error "no inputs listed for $master pin $clock"
  }
  set inputs {}
  foreach pattern [dict get $::memory_clock_inputs $master $clock] {
    foreach input [get_pins -quiet [$inst getName]/$pattern] {
      lappend inputs $input
    }
  }
  if {[llength $inputs] == 0} {
    error "no inputs of [$inst getName] match [dict get $::memory_clock_inputs $master $clock]"
  }
  set launch {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend launch $start
    }
  }
  return $launch
}

proc memory_lead {pin launch} {
  set memory_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  set early [tcl::mathfunc::min {*}[lmap start $launch {get_property $start arrival_min_rise}]]
  set late [tcl::mathfunc::min {*}[lmap start $launch {get_property $start arrival_max_rise}]]
  list [expr {$early - [get_property $memory_pin arrival_min_rise]}] \
    [expr {$late - [get_property $memory_pin arrival_max_rise]}]
}

proc report_memory_leads {gates} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set report [open $::reports_dir/4_1_memory_clock_gates.rpt w]
  puts $report "Each memory clock pin's lead over the earliest register that launches one of its inputs, at the earliest"
  puts $report "(fast) and the latest (slow) arrivals, with placement wires"
  puts $report [format "%-48s %6s %6s %6s" "memory clock pin" launch fast slow]
  foreach {gate pin} $gates {
    set launch [launch_clock_pins $pin]
    if {[llength $launch] == 0} {
      error "no register launches an input of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    lassign [memory_lead $pin $launch] fast slow
    puts $report [format "%-48s %6d %6.1f %6.1f" "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
      [llength $launch] $fast $slow]
  }
  close $report
}

# nets that the builder leaves as they are
# The trunk's wide wires take the narrowest wide width in each layer's width table, which admits no double width.
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach cell [concat $trunk_cells $receive_cells] {
  set_dont_touch [$cell getName]
}
# Each memory clock gate drives its memory's clock pin straight, so the builder puts no buffer behind it.
set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {expr {[is_memory_clock $iterm] ? $iterm : [continue]}}]] > 0} {
    lappend gate_nets $net
  }
}
set hand_built_clock_nets [lmap net [concat [list $port_net $clock_net] $trunk_nets $receive_nets $gate_nets] {$net getName}]
foreach net $hand_built_clock_nets {
  set_dont_touch $net
}
