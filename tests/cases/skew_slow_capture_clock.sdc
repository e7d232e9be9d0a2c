source constraints/girona_ed_func.sdc

# lane 3's capture clock driver held at 100 ps, which puts its capture flops past the forwarded-clock budget
set driver u_lane_3/capture_clock_driver
set_assigned_delay -cell -from [get_pins $driver/A] -to [get_pins $driver/Y] 100.0
