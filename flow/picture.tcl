source flow/settings.tcl

set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$results_dir/3_3_place.def"}]
read_physical
read_def $def_file

save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $reports_dir/$level.png
