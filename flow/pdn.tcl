source flow/settings.tcl

load_stage 2_2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the lower straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the level's own grid above them
if {[file exists flow/${level}_pdn.tcl]} {
  source flow/${level}_pdn.tcl
}

pdngen

set report [open $reports_dir/2_3_pdn.rpt w]
foreach name $supply_nets {
  set net [[ord::get_db_block] findNet $name]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr shapes [[$box getTechLayer] getName]
      }
    }
  }
  puts $report "$name: [join [lmap {layer count} $shapes {format "%s %d" $layer $count}] {, }]"
}
close $report

save_stage 2_3_pdn
