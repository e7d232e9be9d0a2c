# spare cells for metal-only changes, in clusters beside the banks, the ring and the register block
# The mix is the most used cell of each kind among the reference cells. There are no spare flops: a tied flop is an
# unclocked register, and one on a core_clk leaf would be a new sink of the tree. Each cluster stands at the mean
# place of its reference cells, with its inputs tied low by a tie cell of its own. Returns the spare cells and the
# tie nets.
set spare_kinds {inverter {^INVx[0-9]+_} 2 buffer {^BUFx[0-9]+_} 2 nand {^NAND2x[0-9]+_} 2 nor {^NOR2x[0-9]+_} 2
  aoi {^AOI[0-9]+x[0-9]+_} 1 oai {^OAI[0-9]+x[0-9]+_} 1 xor {^X(N)?OR2x[0-9]+_} 1 mux {^AO22x[0-9]+_} 1}

proc add_spare_cells {reference_names report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set usage {}
  foreach name $reference_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict incr usage [[$inst getMaster] getName]
    }
  }
  set spare_mix {}
  foreach {kind pattern count} $::spare_kinds {
    set best ""
    dict for {master uses} $usage {
      if {[regexp $pattern $master] && ![string match *_SL $master] && ($best eq "" || $uses > [dict get $usage $best])} {
        set best $master
      }
    }
    if {$best eq ""} {
      error "no $kind cell in the block's netlist"
    }
    lappend spare_mix $best $count
  }
  puts $report "spare mix: $spare_mix"

  set clusters {}
  for {set lane 0} {$lane < $::lane_count} {incr lane} {
    dict set clusters bank_$lane u_bank_$lane.*
  }
  dict set clusters ring u_ring.*
  dict set clusters registers u_regs.*

  set spares {}
  set tie_nets {}
  dict for {cluster pattern} $clusters {
    set xs {}
    set ys {}
    foreach name $reference_names {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [string match $pattern $name]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      error "no cells match $pattern"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set tie [odb::dbInst_create $block [$db findMaster $::tie_low_cell] spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    set index 0
    foreach {master count} $spare_mix {
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$index]
        incr index
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        lappend members $inst
      }
    }
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend spares $inst
    }
    lappend tie_nets $low
    puts $report [format "spare cluster %s: %d cells at %.1f %.1f" $cluster [llength $members] [microns $x] [microns $y]]
  }
  global_connect
  return [list $spares $tie_nets]
}
