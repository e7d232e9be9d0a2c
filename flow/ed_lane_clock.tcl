set block [ord::get_db_block]
set db [ord::get_db]

proc place_beside {inst x y} {
  $inst setLocation [dbu [snap $x 0.054]] [dbu [snap $y 0.27]]
  $inst setPlacementStatus PLACED
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_beside $inst $x $y
  return $inst
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# capture band
set band [$block findRegion capture_band]
set capture_flops {}
foreach inst [$block getInsts] {
  if {[string match u_capture.* [$inst getName]]} {
    lappend capture_flops $inst
  }
}
if {[llength $capture_flops] != 129} {
  error "found [llength $capture_flops] capture flops, the lane has 129"
}
set band_box [lindex [$band getBoundaries] 0]
set band_middle [expr {([microns [$band_box yMin]] + [microns [$band_box yMax]]) / 2}]

set clock_port [$block findBTerm fwd_clk]
set port_box [$clock_port getBBox]
set clock_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# port buffer, scan clock mux and capture driver, all SLVT, stacked above the fwd_clk pin
set port_net [$clock_port getNet]
set port_buffer [add_cell BUFx4_ASAP7_75t_SL capture_port_buffer $clock_x $band_middle]
set buffered_port [odb::dbNet_create $block capture_port_clock]
move_loads [$port_net getITerms] $buffered_port
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $buffered_port

set mux [$block findInst u_fwd_clock_mux.u_select]
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
place_beside $mux [expr {$clock_x + 1.0}] $band_middle
place_beside [$block findInst u_fwd_clock_mux.u_test_mode_inv] [expr {$clock_x + 3.0}] $band_middle
set mux_net [[$mux findITerm Y] getNet]

set capture_pins {}
set tree_pins {}
set fifo_clock_cells {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[lsearch -exact $capture_flops [$iterm getInst]] >= 0} {
    lappend capture_pins $iterm
  } else {
    lappend tree_pins $iterm
  }
}

set driver [add_cell BUFx24_ASAP7_75t_SL capture_clock_driver [expr {$clock_x - 2.0}] $band_middle]
set capture_net [odb::dbNet_create $block capture_clock]
move_loads $capture_pins $capture_net
[$driver findITerm A] connect $mux_net
[$driver findITerm Y] connect $capture_net

# FIFO storage tree
# The FIFO storage and the rest of the forwarded domain hang on a two-level tree of their own after the mux: one
# root and a driver for each column of sinks. The sign-off holds the port registers, the capture flops, within 60
# ps of the clock's mean arrival, which these 1,043 sinks set, so their tree is kept as short as the capture clock.
set tree_root [add_cell BUFx24_ASAP7_75t_SL fwd_tree_root [expr {$clock_x + 4.0}] [microns [$band_box yMax]]]
set fwd_tree_net [odb::dbNet_create $block fwd_tree_clock]
[$tree_root findITerm A] connect $mux_net
[$tree_root findITerm Y] connect $fwd_tree_net

# Sinks that the placer put far from the storage, such as the forwarded domain's reset synchronizer, would
# stretch a column's net across the lane: on layout R10 two such flops sat 45 um above their column's driver and
# read 64.5 ps of clock slew at TT against the 60 ps limit. They hang on a driver of their own instead.
set stray_distance 20.0
set sink_ys [lsort -real [lmap iterm $tree_pins {microns [lindex [[$iterm getInst] getLocation] 1]}]]
set median_y [lindex $sink_ys [expr {[llength $sink_ys] / 2}]]
set column_pins {}
set stray_pins {}
foreach iterm $tree_pins {
  if {abs([microns [lindex [[$iterm getInst] getLocation] 1]] - $median_y) > $stray_distance} {
    lappend stray_pins $iterm
  } else {
    lappend column_pins $iterm
  }
}
set column_nets {}
if {[llength $stray_pins] > 0} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $stray_pins {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set count [llength $stray_pins]
  set stray_driver [add_cell BUFx4_ASAP7_75t_SL fwd_stray_driver [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set stray_net [odb::dbNet_create $block fwd_stray_clock]
  move_loads $stray_pins $stray_net
  [$stray_driver findITerm A] connect $fwd_tree_net
  [$stray_driver findITerm Y] connect $stray_net
  lappend column_nets $stray_net
  lappend fifo_clock_cells $stray_driver
  puts [format "forwarded clock: %d sinks more than %.0f um from the median row (y %.2f um) on fwd_stray_clock: %s" \
    $count $stray_distance $median_y [lmap iterm $stray_pins {[$iterm getInst] getName}]]
}

set by_x [lsort -real -index 0 [lmap iterm $column_pins {
  list [microns [lindex [[$iterm getInst] getLocation] 0]] $iterm
}]]
set column_count 8
set per_column [expr {int(ceil(double([llength $by_x]) / $column_count))}]
for {set column 0} {$column < $column_count} {incr column} {
  set members [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign [[[lindex $member 1] getInst] getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set count [llength $members]
  set column_driver [add_cell BUFx16f_ASAP7_75t_SL fwd_column_driver_$column \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set column_net [odb::dbNet_create $block fwd_column_clock_$column]
  move_loads [lmap member $members {lindex $member 1}] $column_net
  [$column_driver findITerm A] connect $fwd_tree_net
  [$column_driver findITerm Y] connect $column_net
  lappend column_nets $column_net
  lappend fifo_clock_cells $column_driver
}
lappend fifo_clock_cells $tree_root

# matched data delay
# Each receive bit passes like SLVT cells to its capture flop: the port buffer, then delay buffers, so that its
# pin-to-flop delay tracks the clock's insertion at every corner.
set delay_stages 2
set delay_cells [list $port_buffer $mux $driver]
foreach flop $capture_flops {
  set data_pin [$flop findITerm D]
  set data_net [$data_pin getNet]
  foreach iterm [$data_net getITerms] {
    set source [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match input* [$source getName]]} {
      $source swapMaster [$db findMaster BUFx4_ASAP7_75t_SL]
      lappend delay_cells $source
    }
  }
  set location [$flop getLocation]
  set x [microns [lindex $location 0]]
  set y [microns [lindex $location 1]]
  for {set stage 0} {$stage < $delay_stages} {incr stage} {
    set name "capture_delay_[llength $delay_cells]"
    set cell [add_cell BUFx2_ASAP7_75t_SL $name $x $y]
    set delayed [odb::dbNet_create $block ${name}_out]
    $data_pin disconnect
    $data_pin connect $delayed
    [$cell findITerm A] connect $data_net
    [$cell findITerm Y] connect $delayed
    set data_net $delayed
    lappend delay_cells $cell
  }
}
global_connect

foreach cell [concat $delay_cells [list [$block findInst u_fwd_clock_mux.u_test_mode_inv]]] {
  if {[$cell getRegion] eq "NULL"} {
    $band addInst $cell
  }
}
foreach cell [concat $delay_cells $fifo_clock_cells] {
  set_dont_touch [$cell getName]
}
foreach net [concat [list $buffered_port $mux_net $capture_net $fwd_tree_net] $column_nets] {
  set_dont_touch [$net getName]
}

# the tree builder leaves these nets as they are
set hand_built_clock_nets [lmap net [concat [list $port_net $buffered_port $mux_net $capture_net $fwd_tree_net] $column_nets] {
  $net getName
}]
