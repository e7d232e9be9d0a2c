source flow/settings.tcl

load_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# one tie cell holds every scan input low until the chains are stitched
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# The reset synchronizers' flops have an asynchronous reset, which no scan flop offers, so only the plain
# DFFHQN flops are swapped. SDFH has the same inverting output, so the netlist keeps its function with scan_en low.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $flop_pattern [$master getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

set kept 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr kept
  }
}
set report [open $reports_dir/2_2_scan.rpt w]
puts $report "scan flops swapped: $swapped"
puts $report "flops left without scan: $kept"
close $report
puts "scan flops swapped: $swapped, flops left without scan: $kept"

save_stage 2_2_scan
