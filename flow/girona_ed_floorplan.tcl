# floorplan of the block, sourced by flow/floorplan.tcl

# At the top, repair would buffer some 8,900 nets against crosstalk, which no limit asks for.
quiet_repairs

set lane_block [$db findMaster $lane_master]
set lane_width [microns [$lane_block getWidth]]
set lane_height [microns [$lane_block getHeight]]
set lane_pitch [expr {ceil(($lane_width + $lane_channel) / $x_grid) * $x_grid}]
set lane_origin [expr {ceil($side_margin / $x_grid) * $x_grid}]
set lane_top [expr {$port_strip + $lane_height}]

# outline about 3.5 to 1, tall enough for the ring's stacked memories
set ram_master [$db findMaster fakeram_256x64]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set die_width [expr {ceil(($lane_origin + ($lane_count - 1) * $lane_pitch + $lane_width + $side_margin) / $x_grid) * $x_grid}]
set needed [expr {$lane_top + 2 * $ram_height + 3 * $macro_gap}]
set die_height [expr {ceil(max($die_width / $outline_ratio, $needed) / 0.54) * 0.54}]
puts $report [format "lane %.3f x %.3f um, pitch %.3f um, die %.3f x %.3f um (%.2f to 1)" \
  $lane_width $lane_height $lane_pitch $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# lanes in a row on the port strip, lane 0 west
set lane_x {}
foreach inst [get_cells -filter "ref_name == $lane_master" *] {
  set name [get_full_name $inst]
  regexp {u_lane_([0-9]+)$} $name -> lane
  set x [expr {$lane_origin + $lane * $lane_pitch}]
  dict set lane_x $lane $x
  place_inst -name $name -location [list $x $port_strip] -orientation R0 -status FIRM
  puts $report [format "%-12s R0 at %.3f %.3f" $name $x $port_strip]
}

# channels between lanes, routing only
for {set lane 0} {$lane < $lane_count - 1} {incr lane} {
  set x1 [expr {[dict get $lane_x $lane] + $lane_width}]
  set x2 [dict get $lane_x [expr {$lane + 1}]]
  create_blockage -region [list $x1 $port_strip $x2 $lane_top]
  puts $report [format "channel %d: %.3f um" $lane [expr {$x2 - $x1}]]
}

# bank memories stacked above the west part of each lane, pins facing east, over a channel along the lanes'
# north pins
# The memories block M1 to M4, and the nets between the lanes' pins and the top's logic run east and west just
# above the lanes. With the memories 2.16 um above the lanes, those nets could cross a bank column only on M6 or
# in that gap, where layout R5 left 41 of its 125 overflowing gcell edges at bank 3. The register reads cross the
# columns between their two memories too, where 2.16 um left one edge over in the third outline of layout R6.
# place_macro puts each memory's pins on the routing tracks, which the router needs to reach them. The upper
# memory of each column otherwise stands 0.016 um off the M4 grid and its pins get no access point.
set memory_y [expr {$lane_top + $bank_channel}]
set regfile_height [microns [[$db findMaster fakeregfile_64x64] getHeight]]
foreach inst [get_cells -filter "ref_name == fakeregfile_64x64" *] {
  set name [get_full_name $inst]
  regexp {u_bank_([0-9]+)} $name -> lane
  set step [lsearch $bank_memories [lindex [regexp -inline {(transition|interval)_ram} $name] 0]]
  set y [expr {$memory_y + $step * ($regfile_height + $bank_memory_gap)}]
  place_macro -macro_name $name -location [list [dict get $lane_x $lane] $y] -orientation $bank_orientation
  puts $report [format "%-40s %s at %.3f %.3f" $name $bank_orientation {*}[lmap value [[$block findInst $name] getLocation] {microns $value}]]
}

# ring memories in facing pairs against the core's north edge, each pair between the bank columns of its lane and
# the next, with the ring's logic between the two and below them
# Stacked two high in two columns, as up to layout R5, the memories walled off the ring's logic between them from
# the lanes and the register file's reads: their nets could cross the columns only on M6 and M7, and through a
# 2.16 um gap between the memories of a column, where the first outline of layout R6 still overflowed.
set ring_y [expr {$die_height - $core_margin - $ram_height}]
dict for {lane rams} $ring_pairs {
  set west_x [expr {[dict get $lane_x $lane] + $bank_width + $macro_gap}]
  set east_x [expr {[dict get $lane_x [expr {$lane + 1}]] - $macro_gap - $ram_width}]
  foreach ram $rams orientation $ring_orientations x [list $west_x $east_x] {
    set inst [get_cells -filter "ref_name == fakeram_256x64" *$ram*]
    set name [get_full_name $inst]
    place_macro -macro_name $name -location [list [snap $x 0.054] $ring_y] -orientation $orientation
    puts $report [format "%-40s %s at %.3f %.3f" $name $orientation {*}[lmap value [[$block findInst $name] getLocation] {microns $value}]]
  }
}

# keep-out of the core clock source: no cells, no rows and no routing below M6
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}[lmap value $keepout {dbu $value}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu [lindex $keepout 1]] || [$box xMax] <= [dbu [lindex $keepout 0]]} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set row_site [$row getSite]
  set orientation [$row getOrient]
  set sites [expr {([dbu [lindex $keepout 0]] - [lindex $origin 0]) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orientation HORIZONTAL $sites [$row_site getWidth]
}
puts $report [format "keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# receive ports under their lane pins
foreach port $receive_ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
      set box [$iterm getBBox]
      set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      place_pin_row [list $port] south $x $x $port_layer_vertical
    }
  }
}

# north ports: host interface west, stream at the centre, core clock beside the keep-out
place_pin_row $ahb_ports north {*}$ahb_span $port_layer_vertical
set centre [expr {$die_width / 2.0}]
place_pin_row $stream_ports north [expr {$centre - $stream_width / 2}] [expr {$centre + $stream_width / 2}] $port_layer_vertical
set keepout_x [lindex $keepout 0]
place_pin_row $core_ports north [expr {$keepout_x - 6.0}] [expr {$keepout_x - 4.0}] $port_layer_vertical

# test ports west, beside the lanes, over the span of release 1.1's abstract, whose lanes were 101.520 um tall
place_pin_row $test_ports west {*}$test_port_span $port_layer_horizontal

# register file in the north-west, near the host pins
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  foreach module $register_file_modules {
    if {[string match $module.* [$inst getName]] || [string match $module/* [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
if {[llength $members] == 0} {
  error "no cells of the register file ($register_file_modules) in the netlist"
}
set region_bottom [expr {$lane_top + $macro_gap}]
set region_top [expr {$die_height - $core_margin}]
set region_left [expr {[dict get $lane_x 0] + $bank_width}]
set region_width [expr {$member_area / $register_file_density / ($region_top - $region_bottom)}]
set region_right [expr {min($region_left + max($region_width, 20.0), [dict get $lane_x 1] - $macro_gap)}]
set region [odb::dbRegion_create $block register_file]
odb::dbBox_create $region [dbu $region_left] [dbu $region_bottom] [dbu $region_right] [dbu $region_top]
$region setRegionType INCLUSIVE
foreach inst $members {
  $region addInst $inst
}
puts $report [format "register file: %d cells, %.1f um2, region %.3f %.3f %.3f %.3f" \
  [llength $members] $member_area $region_left $region_bottom $region_right $region_top]

lassign $tap_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y \
  -row_min_width 12
