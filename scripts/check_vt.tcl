source flow/settings.tcl

set layout [expr {[info exists ::env(VT_LAYOUT)] ? $::env(VT_LAYOUT) : "$results_dir/6_final.def"}]
if {![file exists $layout]} {
  puts "FAIL: no layout to check ($layout)"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} elseif {[file extension $layout] eq ".def"} {
  read_physical
  read_def $layout
} else {
  puts "FAIL: $layout is neither a DEF nor an odb file"
  exit 1
}

set slvt_limit 0.32
set flavour_names {L LVT R RVT SL SLVT}

# standard cells by flavour; taps, fill, decaps and macros stand apart
set counts [dict create L 0 R 0 SL 0]
set left_out [dict create taps 0 "fill and decap cells" 0 macros 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr left_out macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr left_out taps
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr left_out "fill and decap cells"
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
puts "Vt flavours of $level in $layout"
foreach flavour {L R SL} {
  set count [dict get $counts $flavour]
  set share [expr {$cells > 0 ? 100.0 * $count / $cells : 0.0}]
  puts [format "  %-5s %8d cells %6.1f%%" [dict get $flavour_names $flavour] $count $share]
}
puts [format "  %-5s %8d cells" all $cells]
puts "left out: [join [lmap {kind count} $left_out {format "%d %s" $count $kind}] {, }]"

set failures 0
if {[llength $unknown] > 0} {
  set names [lsort -unique $unknown]
  puts "FAIL: [llength $unknown] instances of [llength $names] cells without a Vt suffix: [join [lrange $names 0 9] { }]"
  incr failures
}
if {$cells == 0} {
  puts "FAIL: no standard cells to count"
  incr failures
} elseif {[dict get $counts SL] > $slvt_limit * $cells} {
  puts [format "FAIL: SLVT is %.1f%% of cells, over the limit of %.0f%%" \
    [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100 * $slvt_limit}]]
  incr failures
}

if {$failures > 0} {
  puts "Vt check of $level: failed"
  exit 1
}
puts "Vt check of $level: passed"
