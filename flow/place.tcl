source flow/settings.tcl

load_stage 3_2_stitch
set_dont_use $placement_dont_use

set block [ord::get_db_block]
# steps of the level's own, if it has them
if {[file exists flow/${level}_place.tcl]} {
  source flow/${level}_place.tcl
}
if {[info procs place_memory_clock_gates] ne ""} {
  place_memory_clock_gates
}
estimate_parasitics -placement

# The functional constraints hold scan_en and test_mode by case analysis, and buffering and repair leave
# constant nets alone, so the case is lifted while they run to give the scan enable a buffer tree.
unset_case_analysis [get_ports $mode_ports]
buffer_ports
# buffer_ports leaves the reset inputs out: each gets a port buffer here unless one stands, and keeps it, since
# setup repair takes out buffers that it does not need for timing
foreach port [get_ports -quiet $reset_ports] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [$net getITerms]
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^BUF} [[$first getMaster] getName]]} {
    set_dont_touch [$first getName]
  } else {
    set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $reset_port_buffer -buffer_name reset_port_buffer]
  }
}

# the receive port buffers join the capture band
set band [$block findRegion capture_band]
if {$band ne "NULL"} {
  foreach bterm [$block getBTerms] {
    if {![string match rx_* [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      $band addInst [$iterm getInst]
    }
  }
}
repair_design
set_case_analysis 0 [get_ports $mode_ports]
detailed_placement

# setup repair
# Paths between the top's register file and far lanes are mostly wire, which repair_design buffers for slew only.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
if {[info procs place_spare_cells] ne ""} {
  place_spare_cells
}
check_placement -verbose
estimate_parasitics -placement

# slow-corner timing
set report $reports_dir/3_3_place.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 1 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# cell mix
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    incr cells
    dict incr flavours $flavour
  }
}
set summary [open $report a]
puts $summary "standard cells $cells"
dict for {flavour count} $flavours {
  puts $summary [format "%-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
set scan_enable [[$block findBTerm scan_en] getNet]
puts $summary "scan_en port net loads [llength [$scan_enable getITerms]]"
close $summary

save_stage 3_3_place
write_def $results_dir/3_3_place.def
write_verilog $results_dir/3_3_place.v
