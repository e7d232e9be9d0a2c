source flow/settings.tcl

load_stage 3_1_gpl

set block [ord::get_db_block]
set column_width 5.4
set domains [register_domains]

# scan flops by clock root
set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_by_root [dict get $domains [$inst getName]] $inst
  }
}
foreach root [dict keys $flops_by_root] {
  if {![dict exists $scan_chains $root]} {
    error "scan flops on clock root '$root' belong to no chain, such as [[lindex [dict get $flops_by_root $root] 0] getName]"
  }
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set report [open $reports_dir/3_2_stitch.rpt w]
puts $report [format "%-6s %-10s %7s %9s  %s" chain root flops wire_um "first / last"]

dict for {root chains} $scan_chains {
  if {![dict exists $flops_by_root $root]} {
    error "no scan flops on clock root $root"
  }

  # one serpentine over the die in columns, west to east, cut into chains of equal length
  set keyed {}
  foreach inst [dict get $flops_by_root $root] {
    lassign [$inst getLocation] x y
    set column [expr {int([microns $x] / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set count [llength $ordered]
  set chain_count [llength $chains]

  for {set part 0} {$part < $chain_count} {incr part} {
    set chain [lindex $chains $part]
    set from [expr {$part * $count / $chain_count}]
    set to [expr {($part + 1) * $count / $chain_count - 1}]
    set members [lrange $ordered $from $to]

    # no chain may end on a synchronizer's first stage, so such a flop gives its place to the nearest one before it
    for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
      if {![takes_crossing [lindex $members $index] $domains]} {
        break
      }
    }
    if {$index != [llength $members] - 1} {
      set last [lindex $members $index]
      set members [linsert [lreplace $members $index $index] end $last]
    }

    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set wire 0.0
    set location [[$block findBTerm scan_in\[$chain\]] getBBox]
    set last_x [$location xMin]
    set last_y [$location yMin]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [net_of [$inst findITerm QN]]
      lassign [$inst getLocation] x y
      set wire [expr {$wire + [microns [expr {abs($x - $last_x) + abs($y - $last_y)}]]}]
      set last_x $x
      set last_y $y
    }

    # the constant that drives the scan output in the netlist gives way to the chain's last flop
    set port [$block findBTerm scan_out\[$chain\]]
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      $buffer_input disconnect
      $buffer_input connect $previous
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      $port connect $previous
      if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
      }
    }

    puts $report [format "%-6d %-10s %7d %9.1f  %s / %s" $chain $root [llength $members] $wire \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}

# constants left without loads by the stitch
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

close $report
save_stage 3_2_stitch
