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

if {$level eq "girona_ed"} {
  # A second set of M5 straps halves the rails' way to a via up, which holds the top's cells within their 1.5%
  # share of the drop.
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0

  # M7 straps over the lanes, fed from M8 and M9; pdngen's own cut pitch on V6 and V8 breaks the deck's spacing
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # lanes join on their M6 supply pins
  define_pdn_grid -name lanes -macro -cells $lane_master -halo 0 -voltage_domains CORE
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

  # memories
  # Each memory takes its M4 supply from dense M5 straps of its own, which meet its pin rails every 1.08 um. With
  # no halo the core's straps reach the rails beside the memories, which else are left without a via up.
  define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram_256x64} -halo 0 -voltage_domains CORE
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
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
