set level $::env(LEVEL)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count [expr {min($threads, 8)}]

set platform_dir /opt/orfs/flow/platforms/asap7
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set results_dir $build_root/$level
set reports_dir $results_dir/reports
set logs_dir $results_dir/logs
set lane_dir $build_root/ed_lane
file mkdir $results_dir $reports_dir $logs_dir

# corners
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set vt_flavours {LVT RVT SLVT}

# the memories' views; a stage may put run-time copies in their place
proc memory_libraries {} {
  if {[info exists ::memory_libraries]} {
    return $::memory_libraries
  }
  list $::platform_dir/lib/NLDM/fakeregfile_64x64.lib $::platform_dir/lib/NLDM/fakeram_256x64.lib
}

proc corner_libraries {corner {mode func}} {
  set files {}
  foreach flavour $::vt_flavours {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  if {$::level eq "girona_ed"} {
    # the memories have one typical view, which serves every corner behind the 10% derate of the constraints
    lappend files {*}[memory_libraries]
    # the lanes' timing view of the mode, written from the lane's constraints of that mode
    lappend files $::lane_dir/ed_lane_${corner}_$mode.lib
  }
  return $files
}
set lib_files [corner_libraries $corner]

# physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
if {$level eq "girona_ed"} {
  lappend macro_lefs $platform_dir/lef/fakeregfile_64x64.lef $platform_dir/lef/fakeram_256x64.lef $lane_dir/ed_lane.lef
}

set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${level}_func.sdc"}]

# cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*}
set flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$}
set sequential_pattern {^(DFF|SDF|DHL|DLL|ICG)}
# SLVT is left to the forwarded clock path, the tree and timing repair, which share its 32% of cells
set placement_dont_use {*_ASAP7_75t_SL}
set mode_ports {scan_en test_mode}
# reset inputs, which buffer_ports leaves out, and the cell of their port buffers
set reset_ports {core_rst_n hresetn fwd_rst_n fwd_rst_n_*}
set reset_port_buffer BUFx3_ASAP7_75t_L

source tools/layout_hooks.tcl

# fill, and the layouts that the GDS takes its cells from
# each flavour's implant wants fill of its own flavour beside it
set fill_cells {}
foreach tag {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
set cell_layouts {}
foreach tag {L R SL} {
  lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set macro_layouts {}
set empty_layouts {^$}
if {$level eq "girona_ed"} {
  # the kit's memories are abstracts with no layout
  set macro_layouts [list $lane_dir/6_final.gds]
  set empty_layouts {fake.*}
}

# layers
set supply_nets {VDD VSS}
set routing_adjustment 0.25
set min_routing_layer M2
set min_clock_layer M4
if {$level eq "ed_lane"} {
  set max_routing_layer M6
} else {
  set max_routing_layer M7
}

# floorplan figures of both levels
set outline_ratio 3.5
set lane_count 8
set lane_channel 10.0
set side_margin 14.0
set port_strip 6.48
set keepout_size 60.0
set macro_gap 2.16
set bank_width 26.0
set corner_clearance 2.0
set pin_track_offset 0.012
set pin_track_pitch 0.048

proc read_libraries {} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc set_up_timing {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  # the kit gives M8 and M9 no resistance, which stops any analysis of a grid that uses them
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
}

proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
}

proc load_stage {stage} {
  read_libraries
  read_db $::results_dir/$stage.odb
  set_up_timing
  set_layers
}

# From the clock tree on, both modes are timed at the slow and fast corners together, each pair a scene, so that
# repair sees the shift mode's hold between trees as well.
set repair_corners {SS FF}
set modes {func shift}

# A port delay against another reference register is kept beside the old one, so a mode's port delays are removed
# before its constraints are read again.
set modes_read {}

proc read_modes {} {
  foreach mode $::modes {
    if {$mode in $::modes_read} {
      set_mode $mode
      foreach clock [all_clocks] {
        unset_input_delay -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
      }
    }
    read_sdc -mode $mode constraints/${::level}_$mode.sdc
    lappend ::modes_read $mode
  }
}

# Port budgets count from the mean clock arrival at the registers once a tree stands, which the constraints read
# from this flag. They are read again once the scenes stand, since the mean arrival is taken in each scene.
proc load_stage_corners {stage} {
  set ::clock_tree_built [expr {![string match {[123]_*} $stage]}]
  set libraries {}
  foreach corner $::repair_corners {
    foreach mode $::modes {
      foreach lib [corner_libraries $corner $mode] {
        if {$lib ni $libraries} {
          lappend libraries $lib
        }
      }
    }
  }
  foreach lib $libraries {
    read_liberty $lib
  }
  read_db $::results_dir/$stage.odb
  read_modes
  foreach mode $::modes {
    foreach corner $::repair_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner $mode]
    }
  }
  read_modes
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
  set_layers
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits $name\[$bit\]
  }
  return $bits
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# clock domains
proc is_sequential {inst} {
  regexp $::sequential_pattern [[$inst getMaster] getName]
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # the scan clock mux passes scan_clk on B1, so the functional clock is found on A1
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match *clock_mux* [$inst getName]]} {
      set iterm [$inst findITerm A1]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_domain {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  clock_root $clock_pin
}

# A flop whose data cone reaches a register of another domain within a few gates takes a crossing. That covers
# every synchronizer's first stage, and the FIFO's read register too.
proc takes_crossing {inst domains} {
  set own [dict get $domains [$inst getName]]
  set frontier [list [$inst findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
          continue
        }
        set source [$candidate getInst]
        if {[is_sequential $source]} {
          set name [$source getName]
          if {[dict exists $domains $name] && [dict get $domains $name] ne $own} {
            return 1
          }
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc register_domains {} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_sequential $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set domains [$inst getName] [clock_domain $inst]
    }
  }
  return $domains
}

source flow/$level.tcl
