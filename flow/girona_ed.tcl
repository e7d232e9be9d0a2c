set core_margin 0.54
set placement_density 0.60
set tap_halo {1.08 0.54}

# lanes, banks and ring
set lane_master ed_lane
set bank_memories {transition_ram interval_ram}
# channel between the lanes' north edge and the bank memories, and gap between a bank's two memories
set bank_channel 8.64
set bank_memory_gap 4.32
set bank_orientation MY
# the ring's memories in facing pairs, each over the east part of a lane, west memory pins east and east memory
# pins west
set ring_pairs {3 {u_ram_0 u_ram_2} 4 {u_ram_1 u_ram_3}}
set ring_orientations {MY R0}
# The core-side registers read lane and bank data across the die in one cycle, so only the host side is held
# in the north-west. Held there too, those reads missed setup by about 680 ps at placement, against 400 ps free.
set register_file_modules {u_ahb_slave u_bridge}
set register_file_density 0.40

# global routing: M6 and M7 hold no pin of a cell, a lane or a memory, so they keep less of their capacity back
# for the detailed router than the layers below. Over the memories M6 is the only layer that runs east and west;
# at 0.25 two edges, at the lanes' north edge and beside bank 3's memories, stayed over at layout R6, and at 0.15
# one or two such edges came back with each new set of lane views (R7 and its trials), which the detailed router
# closed each time.
set layer_adjustments {M6 0.10 M7 0.10}

# pin plan
set port_layer_vertical M5
set port_layer_horizontal M4
set supply_pin_layer M9

set receive_ports {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend receive_ports fwd_clk_$lane fwd_rst_n_$lane rx_valid_$lane {*}[bus_bits rx_data_$lane 128]
}
set ahb_ports [concat hclk hresetn hsel [bus_bits haddr 16] [bus_bits htrans 2] hwrite [bus_bits hsize 3] \
  [bus_bits hwdata 32] hready [bus_bits hrdata 32] hreadyout hresp]
set ahb_span {20.0 140.0}
set stream_ports [concat stream_valid stream_ready [bus_bits stream_data 64]]
set stream_width 66.0
set core_ports {core_rst_n core_clk}
set test_ports [concat scan_clk scan_en test_mode [bus_bits scan_in 30] [bus_bits scan_out 30]]
# The test ports span the west edge beside the lanes, 4 um inside the port strip and the top of release 1.1's
# lanes (6.480 + 101.520 um), which the block's abstract keeps whatever the lane's height.
set test_port_span {10.48 104.0}

# scan chains by clock root; chains 0 to 23 run inside the lanes
set scan_chains {core_clk {24 25 26 27 28} hclk {29}}

# clock trees
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40

# core_clk trunk, from the pin to the centre and in equal branches to the lane pins
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_segment 100.0
set trunk_branch_rise 0.81
set trunk_feed_clearance 5.4
set trunk_widths {M6:M7 0.16}
set trunk_spacing {M6:M7 0.072}
# tree levels by which the memories' leaves move up, a lead of 17 to 45 ps over their banks' registers at FF
set memory_clock_lead 2
# memory clock gates: the gap between a gate and its memory's edge; the insertion delay, in ns, that the tree
# builder reads at each memory clock pin, so that the pin gets its clock that much ahead of the registers, through
# its gate (125 ps at the builder's corner gave leads of 49 to 71 ps at the fast corner with placement wires); and
# the macro inputs that each clock pin captures
set memory_gate_gap 0.5
set memory_clock_insertion 0.125
set memory_clock_inputs {
  fakeregfile_64x64 {rclk {raddr_in* ren_in} wclk {waddr_in* wdata_in* wen_in}}
  fakeram_256x64 {clk {addr_in* we_in wd_in* ce_in}}
}

# repair margins
set setup_margin 10
set hold_margin 10
set routed_setup_margin 20
set routed_hold_margin 8

# Run-time copies of the memories' views for the tree builder, with an insertion delay at each clock pin, where the
# make step asks for them. Timing after the tree reads the kit's views again.
proc tree_builder_views {} {
  if {![info exists ::env(MEMORY_CLOCK_LEAD)] || $::env(MEMORY_CLOCK_LEAD) ne "1"} {
    return
  }
  set folder $::results_dir/memory_views
  file mkdir $folder
  set views {}
  foreach source [memory_libraries] {
    set file [open $source]
    set text [read $file]
    close $file
    set value $::memory_clock_insertion
    set group ""
    foreach kind {max_clock_tree_path min_clock_tree_path} {
      append group "        timing() \{\n            timing_type : $kind;\n            timing_sense : positive_unate;\n"
      append group "            cell_rise(scalar) \{ values (\"$value\"); \}\n"
      append group "            cell_fall(scalar) \{ values (\"$value\"); \}\n        \}\n"
    }
    set pattern {(pin\((?:rclk|wclk|clk)\)\s*\{\s*direction : input;\s*capacitance : [0-9.]+;\s*clock : true;\n)}
    set count [regsub -all $pattern $text "\\1[string map {\\ \\\\ & \\&} $group]" text]
    if {$count == 0} {
      error "no clock pin found in $source"
    }
    set view $folder/[file tail $source]
    set file [open $view w]
    puts $file "/* Written by flow/girona_ed.tcl from $source, with an insertion delay at each clock pin for the tree builder */"
    puts -nonewline $file $text
    close $file
    lappend views $view
  }
  set ::memory_libraries $views
}
