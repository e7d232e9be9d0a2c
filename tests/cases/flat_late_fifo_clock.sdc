source constraints/girona_ed_func.sdc
source constraints/girona_ed_lane_crossings.sdc

# lane 6's FIFO storage clock held 300 ps late, so the capture flops' writes into it fail hold inside the lane
set root u_lane_6/fwd_tree_root
set_assigned_delay -cell -from [get_pins $root/A] -to [get_pins $root/Y] 300.0
