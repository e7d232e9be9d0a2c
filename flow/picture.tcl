source flow/settings.tcl

set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$results_dir/3_3_place.def"}]
read_physical
read_def $def_file

# The top is nine times wider than a lane, and its cells vanish below a pixel at the lane's width.
set width [expr {$level eq "girona_ed" ? 6000 : 1600}]
save_image -width $width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $reports_dir/$level.png
