# placement steps of the block, sourced by flow/place.tcl

# memory clock pins and the clock gates that drive them
proc is_memory_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isBlock] && [$master getName] ne $::lane_master && [regexp {clk$} [[$iterm getMTerm] getName]]}
}

proc memory_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[is_memory_clock_pin $iterm]} {
        lappend gates $inst $iterm
      }
    }
  }
  return $gates
}

# Each memory clock gate stands just outside its memory's edge, level with the clock pin that it drives, so that
# its output wire is a few microns long. The gates are then held where the legaliser puts them.
proc place_memory_clock_gates {} {
  set gates [memory_clock_gates]
  if {[llength $gates] == 0} {
    return
  }
  set report [open $::reports_dir/3_3_memory_clock_gates.rpt w]
  foreach {gate pin} $gates {
    set macro [[$pin getInst] getBBox]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    set gap [dbu $::memory_gate_gap]
    # the pin's edge is the macro edge nearest to it
    if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
      set x [expr {[$macro xMin] - $gap - $width}]
    } else {
      set x [expr {[$macro xMax] + $gap}]
    }
    $gate setLocation $x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
  }
  detailed_placement
  foreach {gate pin} $gates {
    $gate setPlacementStatus FIRM
    set box [$pin getBBox]
    set cell [$gate getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2) + \
      abs(([$box yMin] + [$box yMax]) / 2 - ([$cell yMin] + [$cell yMax]) / 2)}]
    puts $report [format "%-50s %-45s %6.2f um" [$gate getName] \
      "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [microns $distance]]
  }
  close $report
}

# spare cells of this release, placed with the block's own cells as their reference
source flow/spare_cells.tcl

proc place_spare_cells {} {
  if {![info exists ::env(SPARE_CELLS)] || $::env(SPARE_CELLS) ne "1"} {
    return
  }
  set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
  set report [open $::reports_dir/3_3_spare_cells.rpt w]
  add_spare_cells $names $report
  close $report
  detailed_placement
}
