# floorplan of the lane, sourced by flow/floorplan.tcl

# die from the synthesized area, the scan flops and the growth that placement, the tree and repair bring,
# so that the placed lane fills the target share of its core
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $flop_pattern [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set core_target [expr {($cell_area + $scan_growth) * (1.0 + $placed_growth) / $target_utilization}]

# The lane must be at least 72 um wide for bank 7 to stand between lane 7 and the keep-out, and wide enough
# that the 3.5 to 1 top leaves room above the lanes for the ring's two stacked memories.
set lef [open $platform_dir/lef/fakeram_256x64.lef]
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [read $lef] -> ram_width ram_height
close $lef
set ring_height [expr {2 * $ram_height + 3 * $macro_gap}]
set lane_width [expr {ceil(($bank_width - $side_margin + $keepout_size) / $x_grid) * $x_grid}]
# a lane whose block keeps an earlier outline takes the width that outline was built for
if {[info exists ::env(LANE_WIDTH)]} {
  set lane_width [expr {max($lane_width, $::env(LANE_WIDTH))}]
}
while 1 {
  set core_width [expr {$lane_width - 2 * $core_margin}]
  # the rows that the target asks for, and no more than the die-area goal leaves room for
  set target_rows [expr {int(ceil($core_target / $core_width / $row_height))}]
  set goal_rows [expr {int(floor(($die_area_goal / $lane_width - 2 * $core_margin_y) / $row_height))}]
  set core_height [expr {min($target_rows, $goal_rows) * $row_height}]
  set lane_height [expr {$core_height + 2 * $core_margin_y}]
  set top_width [expr {2 * $side_margin + $lane_count * $lane_width + ($lane_count - 1) * $lane_channel}]
  set top_needed [expr {$port_strip + $lane_height + $ring_height}]
  if {$top_width / $outline_ratio >= $top_needed} {
    break
  }
  set lane_width [expr {$lane_width + $x_grid}]
}
set die_width $lane_width
set die_height $lane_height
puts $report [format "synthesized cell area %.1f um2, scan growth %.1f um2, placed growth %.1f%%" \
  $cell_area $scan_growth [expr {100 * $placed_growth}]]
puts $report [format "core target %.1f um2 at %.0f%%, lane %.3f x %.3f um, %d rows (%d for the target, %d within the goal)" \
  $core_target [expr {100 * $target_utilization}] $die_width $die_height [expr {min($target_rows, $goal_rows)}] \
  $target_rows $goal_rows]
puts $report [format "expected utilization %.1f%%" \
  [expr {100 * $target_utilization * $core_target / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin_y [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin_y}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# receive pins south in bit order, fwd_clk at the centre
set centre [expr {$die_width / 2.0}]
set pitch [expr {($die_width - 2 * $corner_clearance) / ([llength $receive_pins] - 1)}]
set clock_index [lsearch $receive_pins fwd_clk]
set first [expr {$centre - $clock_index * $pitch}]
set last [expr {$first + ([llength $receive_pins] - 1) * $pitch}]
place_pin_row $receive_pins south $first $last $receive_layer

# core pins north, core_clk at the centre and scan_clk beside it
lassign $event_span event_from event_to
place_pin_row $event_pins north $event_from $event_to $control_layer
place_pin_row $control_west_pins north [expr {$event_to + 0.5}] [expr {$centre - 0.5}] $control_layer
place_pin_row $clock_pins north $centre [expr {$centre + 0.48}] $control_layer
place_pin_row $control_east_pins north [expr {$centre + 1.0}] [expr {$die_width - $corner_clearance}] $control_layer

# scan pins west and east
set middle [expr {$die_height / 2.0}]
place_pin_row $scan_input_pins west [expr {$middle - 3.0}] [expr {$middle + 3.0}] $scan_layer
place_pin_row $scan_output_pins east [expr {$middle - 1.0}] [expr {$middle + 1.0}] $scan_layer

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# capture band
# The capture flops, their port buffers and the capture clock cells keep to the rows just above the receive
# pins, and no other cell stands there, so that one short driver serves the whole capture clock.
set band_top [expr {$core_margin_y + $capture_band_rows * $row_height}]
set band [odb::dbRegion_create $block capture_band]
odb::dbBox_create $band [dbu $core_margin] [dbu $core_margin_y] [dbu [expr {$die_width - $core_margin}]] [dbu $band_top]
$band setRegionType EXCLUSIVE
set band_members 0
foreach inst [$block getInsts] {
  if {[string match u_capture.* [$inst getName]]} {
    $band addInst $inst
    incr band_members
  }
}
puts $report [format "capture band: %d flops in %d rows up to y = %.3f um" $band_members $capture_band_rows $band_top]
