source flow/settings.tcl

# release 1.0's routed and repaired block, before fill
load_stage_corners 5_3_eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
extract_for_timing
read_modes

report_worst_slack -max > $reports_dir/5_4_functional_eco_start.rpt
report_worst_slack -min >> $reports_dir/5_4_functional_eco_start.rpt
set report [open $reports_dir/5_4_functional_eco.rpt w]

set released_insts {}
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] [$inst getPlacementStatus]
}
set released_nets {}
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}

global_route -start_incremental

# patch: the changed registers' cones from the new netlist
source $::env(ECO_PATCH)
set changed_nets {}

proc edge_net {edge} {
  set inst [$::block findInst [dict get $edge name]]
  if {$inst eq "NULL"} {
    error "the layout has no cell [dict get $edge name] at the cones' edge"
  }
  set iterm [$inst findITerm [dict get $edge pin]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [dict get $edge name]_[dict get $edge pin]]
    $iterm connect $net
  }
  return $net
}

set nets {}
dict for {name edge} [dict get $patch boundary] {
  set net [edge_net $edge]
  dict set nets $name $net
  dict set changed_nets [$net getName] 1
}

set new_cells {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  lappend new_cells $inst
  dict for {pin name} [dict get $cell pins] {
    if {![dict exists $nets $name]} {
      dict set nets $name [odb::dbNet_create $block $name]
      dict set changed_nets $name 1
    }
    [$inst findITerm $pin] connect [dict get $nets $name]
  }
}

# the registers take the new cones, and the old ones are swept from their inputs back while they drive nothing
set dead {}
foreach change [dict get $patch changed] {
  set iterm [[$block findInst [dict get $change register]] findITerm [dict get $change pin]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets [dict get $change net]]
  lappend dead $old
}

set swept {}
while {[llength $dead] > 0} {
  set net [lindex $dead 0]
  set dead [lrange $dead 1 end]
  dict set changed_nets [$net getName] 1
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" || [is_sequential $driver]
      || [[$driver getMaster] isBlock]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && $input ni $dead} {
      lappend dead $input
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts $report "patch: [llength $new_cells] cells added, [llength $swept] swept"
foreach name $swept {
  puts $report "  swept $name"
}

# new cells start at the mean of the pins that they connect to, twice over for cells that feed each other
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach round {1 2} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ($round == 1 && $peer in $new_cells)} {
          continue
        }
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
  }
}

# spare cells for metal-only changes, in clusters beside the banks, the ring and the register block, the released
# cells as their reference
source flow/spare_cells.tcl
lassign [add_spare_cells [dict keys $released_insts] $report] spares tie_nets
foreach low $tie_nets {
  dict set changed_nets [$low getName] 1
}

# only the new cells move; the released ones are held where they stand
proc hold_released {hold} {
  dict for {name status} $::released_insts {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || $status ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus [expr {$hold ? "LOCKED" : "PLACED"}]
  }
}

hold_released 1
detailed_placement

# repair of the new and changed nets alone, the released cells and nets left as they are
dict for {name status} $released_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
dict for {name flag} $released_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $changed_nets $name]} {
    $net setDoNotTouch 1
  }
}
# placement estimates read the new cones' long nets some 40 ps faster than their extracted wires
set eco_setup_margin 70
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
hold_released 0

# the repairs' buffers and gates take the patch's prefix, so that the patch can be told by name
set index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released_insts $name] && ![string match eco_* $name] && ![string match spare_* $name]} {
    $inst rename eco_repair_$index
    incr index
  }
}
puts $report "repair cells: $index"

# the new and changed nets are routed again from scratch
foreach inst [$block getInsts] {
  if {![dict exists $released_insts [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
set rerouted 0
dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets routed again: $rerouted"
global_route -end_incremental

# The router moves sound wires that stand in its way. The released nets are made special while it runs, with their
# shapes copied as special wiring, so that it routes around them, and are made regular again afterwards. Signal
# nets with wire on the lower layers over a new cell stay free, since the new cells' pins may need their tracks.
set bin [dbu 2.0]
set margin [dbu 0.1]
set near {}
foreach inst [$block getInsts] {
  if {[dict exists $released_insts [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set i [expr {[lindex $area 0] / $bin}]} {$i <= [lindex $area 2] / $bin} {incr i} {
    for {set j [expr {[lindex $area 1] / $bin}]} {$j <= [lindex $area 3] / $bin} {incr j} {
      dict lappend near $i,$j $area
    }
  }
}

proc overlaps {grid prefix x1 y1 x2 y2} {
  for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
    for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
      if {![dict exists $grid $prefix$i,$j]} {
        continue
      }
      foreach area [dict get $grid $prefix$i,$j] {
        lassign $area a1 b1 a2 b2
        if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc shape_layer {shape} {
  if {[$shape isVia]} {
    return [[[$shape getTechVia] getBottomLayer] getName]
  }
  return [[$shape getTechLayer] getName]
}

proc held_net {net} {
  expr {![$net isSpecial] && ![dict exists $::changed_nets [$net getName]] && [$net getWire] ne "NULL"}
}

# New wires beside the core_clk trunk at the least spacing raised the west trunk's capacitance by half and the
# insertion to lanes 0 to 3 by up to 18 ps at SS. The held wires of the trunk, which has a non-default rule, and of
# the scan clock's tree are therefore widened by a halo on M4 and above while the router runs.
set clock_halo [dbu 0.2]
set upper_layers {M4 M5 M6 M7}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

proc widened {net} {
  expr {[$net getSigType] eq "CLOCK" && ([$net getNonDefaultRule] ne "NULL" || [string match *scan_clk [$net getName]])}
}

set freed {}
foreach net [$block getNets] {
  if {![held_net $net] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[shape_layer $shape] in {M1 M2} && [overlaps $near "" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      dict set freed [$net getName] 1
      break
    }
  }
}

set held {}
foreach net [$block getNets] {
  if {![held_net $net] || [dict exists $freed [$net getName]]} {
    continue
  }
  set halo [expr {[widened $net] ? $clock_halo : 0}]
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
      continue
    }
    set layer [$shape getTechLayer]
    set grow [expr {[$layer getName] in $upper_layers ? $halo : 0}]
    odb::dbSBox_create $special $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
      [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
  }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
puts $report "released nets held: [expr {[llength $held] / 2}], left free over new cells: [dict size $freed]"

detailed_route -output_drc $reports_dir/5_4_functional_eco_drc.rpt -verbose 1
set remaining [clean_route]
puts $report "router violations $remaining"

foreach {net wire} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
detailed_route -check_only -output_drc $reports_dir/5_4_functional_eco_check.rpt -verbose 1

foreach inst [$block getInsts] {
  if {[dict exists $released_insts [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

extract_for_timing
read_modes
close $report
report_worst_slack -max >> $reports_dir/5_4_functional_eco.rpt
report_worst_slack -min >> $reports_dir/5_4_functional_eco.rpt
foreach register [dict get $patch changed] {
  set pin [get_pins [string map {[ \\[ ] \\]} [dict get $register register]]/[dict get $register pin]]
  report_checks -to $pin -path_delay max -format end >> $reports_dir/5_4_functional_eco.rpt
  report_checks -to $pin -path_delay min -format end >> $reports_dir/5_4_functional_eco.rpt
}

save_stage 5_4_functional_eco
