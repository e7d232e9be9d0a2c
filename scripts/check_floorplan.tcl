source flow/settings.tcl

set def_file [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$results_dir/3_3_place.def"}]
if {![file exists $def_file]} {
  puts "FAIL: no placed design to check ($def_file)"
  exit 1
}
read_physical
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set failures {}
set tolerance 0.5

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc layer_named {name} {
  [[ord::get_db] getTech] findLayer $name
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is missing"
    return {}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin shape"
    return {}
  }
  box_microns [lindex [[lindex $pins 0] getBoxes] 0]
}

proc pin_edge {box} {
  lassign $box x1 y1 x2 y2
  if {$y1 < 1e-6} {
    return south
  } elseif {$y2 > $::die_height - 1e-6} {
    return north
  } elseif {$x1 < 1e-6} {
    return west
  } elseif {$x2 > $::die_width - 1e-6} {
    return east
  }
  return inside
}

# pins on one edge, in the listed order along it
proc check_pin_row {pins edge} {
  set previous -1.0
  set previous_name ""
  foreach pin $pins {
    set box [pin_box $pin]
    if {$box eq ""} {
      continue
    }
    if {[pin_edge $box] ne $edge} {
      fail "port $pin is on the [pin_edge $box] edge, not the $edge edge"
      continue
    }
    lassign $box x1 y1 x2 y2
    set along [expr {$edge in {south north} ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
    if {$along <= $previous} {
      fail "port $pin stands before $previous_name on the $edge edge"
    }
    set previous $along
    set previous_name $pin
  }
}

proc pin_centre {name} {
  lassign [pin_box $name] x1 y1 x2 y2
  list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

proc check_planned_ports {planned} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $planned $name] < 0} {
      fail "port $name is in no group of the pin plan"
    }
  }
}

# routing layers of the flow's settings
set expected_top [expr {$level eq "ed_lane" ? "M6" : "M7"}]
if {$max_routing_layer ne $expected_top} {
  fail "signal routing reaches $max_routing_layer, the plan stops at $expected_top"
}
set top_level [[layer_named $max_routing_layer] getRoutingLevel]
if {[[layer_named $min_routing_layer] getRoutingLevel] < 1 || [[layer_named $min_clock_layer] getRoutingLevel] > $top_level} {
  fail "routing layers $min_routing_layer and $min_clock_layer do not lie within M1 to $max_routing_layer"
}
if {$level eq "ed_lane" && $supply_pin_layer ne "M6"} {
  fail "the lane's supply pins are on $supply_pin_layer, not M6"
}

# routing layers in the layout
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "net [$net getName] is routed on [$layer getName], above $max_routing_layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [[layer_named $supply_pin_layer] getRoutingLevel] : $top_level}]
      if {[$layer getRoutingLevel] > $limit} {
        fail "port [$bterm getName] has a pin on [$layer getName]"
      }
    }
  }
}

if {$level eq "ed_lane"} {
  # utilization: cells and taps over the core, within half a point of the target on the placed lane
  set core [box_microns [$block getCoreArea]]
  set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set target [expr {100.0 * $target_utilization}]
  set band 0.5
  puts [format "utilization %.2f%% (%.1f um2 of cells and taps over a %.1f um2 core), target %.1f%% +/- %.1f" \
    $utilization $cell_area $core_area $target $band]
  if {abs($utilization - $target) > $band} {
    fail [format "utilization %.2f%% lies outside %.1f%% +/- %.1f" $utilization $target $band]
  }

  # pins
  set centre [expr {$die_width / 2.0}]
  check_pin_row $receive_pins south
  check_pin_row [concat $event_pins $control_west_pins $clock_pins $control_east_pins] north
  check_pin_row $scan_input_pins west
  check_pin_row $scan_output_pins east
  foreach clock {fwd_clk core_clk} {
    set x [lindex [pin_centre $clock] 0]
    if {abs($x - $centre) > $tolerance} {
      fail [format "%s stands at x = %.3f um, not at the centre (%.3f um)" $clock $x $centre]
    }
  }
  check_planned_ports [concat $receive_pins $event_pins $control_west_pins $clock_pins $control_east_pins \
    $scan_input_pins $scan_output_pins]
} else {
  # lanes in a row, R0, lane 0 west, with narrow channels under hard blockages
  set lanes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master && [regexp {u_lane_([0-9]+)$} [$inst getName] -> lane]} {
      dict set lanes $lane $inst
    }
  }
  if {[dict size $lanes] != $lane_count} {
    fail "[dict size $lanes] lanes are placed, not $lane_count"
  }
  set blockages [lmap blockage [$block getBlockages] {box_microns [$blockage getBBox]}]
  set lane_boxes [dict create]
  dict for {lane inst} $lanes {
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is placed in [$inst getOrient], not R0"
    }
    dict set lane_boxes $lane [box_microns [$inst getBBox]]
  }
  for {set lane 0} {$lane < $lane_count - 1 && [dict exists $lane_boxes [expr {$lane + 1}]]} {incr lane} {
    lassign [dict get $lane_boxes $lane] x1 y1 x2 y2
    lassign [dict get $lane_boxes [expr {$lane + 1}]] next_x1 next_y1
    set channel [expr {$next_x1 - $x2}]
    if {$channel <= 0 || $channel > 12.0 || abs($next_y1 - $y1) > 1e-6} {
      fail [format "channel between u_lane_%d and u_lane_%d is %.3f um wide at a step of %.3f um" \
        $lane [expr {$lane + 1}] $channel [expr {$next_y1 - $y1}]]
    }
    set covered 0
    foreach blockage $blockages {
      lassign $blockage bx1 by1 bx2 by2
      if {$bx1 <= $x2 + 1e-6 && $bx2 >= $next_x1 - 1e-6 && $by1 <= $y1 + 1e-6 && $by2 >= $y2 - 1e-6} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "channel east of u_lane_$lane has no placement blockage over it"
    }
  }

  # bank memories over the west part of their lane, ring memories between the bank columns of its lanes
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [box_microns [$inst getBBox]]
    if {$master eq "fakeregfile_64x64"} {
      if {[$inst getOrient] ne $bank_orientation} {
        fail "[$inst getName] is placed in [$inst getOrient], not $bank_orientation"
      }
      if {[regexp {u_bank_([0-9]+)} [$inst getName] -> lane] && [dict exists $lane_boxes $lane]} {
        lassign [dict get $lane_boxes $lane] lane_x1 lane_y1 lane_x2 lane_y2
        if {[lindex $box 0] < $lane_x1 - 1e-6 || [lindex $box 2] > $lane_x1 + $bank_width || [lindex $box 1] < $lane_y2} {
          fail "[$inst getName] is not above the west part of u_lane_$lane"
        }
      }
    } elseif {$master eq "fakeram_256x64"} {
      # each facing pair between the bank columns of its lane and the next, west memory and east memory in their
      # orientations
      set placed 0
      dict for {lane rams} $ring_pairs {
        foreach ram $rams orientation $ring_orientations {
          if {![string match *.$ram.* [$inst getName]]} {
            continue
          }
          set placed 1
          if {[$inst getOrient] ne $orientation} {
            fail "[$inst getName] is placed in [$inst getOrient], not $orientation"
          }
          set next [expr {$lane + 1}]
          if {[dict exists $lane_boxes $lane] && [dict exists $lane_boxes $next]} {
            set from [expr {[lindex [dict get $lane_boxes $lane] 0] + $bank_width}]
            set to [lindex [dict get $lane_boxes $next] 0]
            if {[lindex $box 0] < $from - 1e-6 || [lindex $box 2] > $to + 1e-6 || [lindex $box 1] < [lindex [dict get $lane_boxes $lane] 3]} {
              fail "[$inst getName] is not above u_lane_$lane between the bank columns of lanes $lane and $next"
            }
          }
        }
      }
      if {!$placed} {
        fail "[$inst getName] belongs to no pair of the ring's memories"
      }
    }
  }

  # keep-out: no cells, rows or routing below M6
  set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
  foreach inst [$block getInsts] {
    if {[overlaps [box_microns [$inst getBBox]] $keepout]} {
      fail "[$inst getName] lies in the keep-out"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [box_microns [$row getBBox]] $keepout]} {
      fail "row [$row getName] runs into the keep-out"
    }
  }
  set low_layers {M1 M2 M3 M4 M5}
  foreach layer $low_layers {
    set closed 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer} {
        lassign [box_microns $box] x1 y1 x2 y2
        if {$x1 <= [lindex $keepout 0] + 1e-6 && $y1 <= [lindex $keepout 1] + 1e-6 && $x2 >= $die_width - 1e-6 && $y2 >= $die_height - 1e-6} {
          set closed 1
        }
      }
    }
    if {!$closed} {
      fail "the keep-out is not closed to routing on $layer"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer in $low_layers && [overlaps [box_microns $box] $keepout]} {
            fail "supply net [$net getName] has a $layer shape in the keep-out"
            break
          }
        }
      }
    }
  }

  # ports; a receive port reaches its lane pin directly or through its port buffer
  proc lane_pin_of {net} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $::lane_master} {
        return $iterm
      }
      if {[string match BUF* $master] && [$iterm isInputSignal]} {
        set pin [lane_pin_of [[$inst findITerm Y] getNet]]
        if {$pin ne ""} {
          return $pin
        }
      }
    }
    return ""
  }
  foreach port $receive_ports {
    set box [pin_box $port]
    if {$box eq ""} {
      continue
    }
    if {[pin_edge $box] ne "south"} {
      fail "port $port is on the [pin_edge $box] edge, not the south edge"
      continue
    }
    set x [lindex [pin_centre $port] 0]
    set lane_pin [lane_pin_of [[$block findBTerm $port] getNet]]
    if {$lane_pin eq ""} {
      fail "port $port reaches no lane pin"
      continue
    }
    set lane_box [box_microns [$lane_pin getBBox]]
    set lane_x [expr {([lindex $lane_box 0] + [lindex $lane_box 2]) / 2}]
    if {abs($x - $lane_x) > $tolerance} {
      fail [format "port %s stands %.3f um from its lane pin" $port [expr {$x - $lane_x}]]
    }
  }
  check_pin_row $ahb_ports north
  check_pin_row $stream_ports north
  check_pin_row $core_ports north
  check_pin_row $test_ports west
  foreach port $ahb_ports {
    if {[lindex [pin_centre $port] 0] > $die_width / 2} {
      fail "port $port is east of the north edge's west half"
    }
  }
  foreach port $stream_ports {
    if {abs([lindex [pin_centre $port] 0] - $die_width / 2) > $die_width / 6} {
      fail "port $port is outside the middle third of the north edge"
    }
  }
  foreach port $core_ports {
    set x [lindex [pin_centre $port] 0]
    if {$x > [lindex $keepout 0] || $x < [lindex $keepout 0] - 20.0} {
      fail [format "port %s stands at x = %.3f um, not just west of the keep-out" $port $x]
    }
  }
  check_planned_ports [concat $receive_ports $ahb_ports $stream_ports $core_ports $test_ports]
}

# taps: each cell within reach of a tap on both of its wells, which it shares with the rows above and below
set tap_reach 30.0
set taps_by_row [dict create]
set row_pitch [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    dict lappend taps_by_row [expr {round($y1 / $row_pitch)}] [expr {($x1 + $x2) / 2}]
  }
}
set untapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set row [expr {round($y1 / $row_pitch)}]
  foreach neighbour [list [expr {$row - 1}] [expr {$row + 1}]] {
    set nearest 1e9
    foreach candidate [list $row $neighbour] {
      if {[dict exists $taps_by_row $candidate]} {
        foreach tap [dict get $taps_by_row $candidate] {
          set nearest [expr {min($nearest, abs($tap - $x))}]
        }
      }
    }
    if {$nearest > $tap_reach} {
      incr untapped
      if {$untapped <= 10} {
        fail [format "%s at %.3f %.3f has no tap within %.0f um on one of its wells" [$inst getName] $x1 $y1 $tap_reach]
      }
      break
    }
  }
}
if {$untapped > 10} {
  fail "[expr {$untapped - 10}] more cells lack a tap"
}

# scan chains: traced back from each scan output to its scan input, one clock domain each
set domains [register_domains]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chained [dict create]
dict for {root chains} $scan_chains {
  foreach chain $chains {
    set port [$block findBTerm scan_out\[$chain\]]
    if {$port eq "NULL"} {
      fail "no port scan_out\[$chain\]"
      continue
    }
    set net [$port getNet]
    set members {}
    set reached_input 0
    set steps 0
    while {$net ne "NULL" && [incr steps] < 1000000} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_in\[$chain\]"} {
          set reached_input 1
        }
      }
      if {$reached_input} {
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend members $inst
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    if {!$reached_input} {
      fail "chain $chain does not lead from scan_out\[$chain\] back to scan_in\[$chain\] through scan flops"
    }
    if {[llength $members] == 0} {
      fail "chain $chain holds no scan flop"
      continue
    }
    foreach inst $members {
      dict set chained [$inst getName] $chain
    }
    set roots [lsort -unique [lmap inst $members {dict get $domains [$inst getName]}]]
    if {$roots ne [list $root]} {
      fail "chain $chain runs on [join $roots { and }], not on $root alone"
      continue
    }
    if {[takes_crossing [lindex $members 0] $domains]} {
      fail "chain $chain ends on [[lindex $members 0] getName], which takes data from another clock domain"
    }
    puts "chain $chain: $root, [llength $members] flops"
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
}

if {[llength $failures] > 0} {
  puts "floorplan check of $level: [llength $failures] violations"
  exit 1
}
puts "floorplan check of $level: passed"
