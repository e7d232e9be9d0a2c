name,figure,value
ed_lane,bench_lane_symbols_per_cycle,48
ed_lane,cell_area_um2,4837.02
ed_lane,core_area_um2,7645.75
ed_lane,die_area_um2,7838.21
ed_lane,excepted_endpoints,484
ed_lane,exceptions,10
ed_lane,hold_slack_ns,0.009475
ed_lane,max_delays_ns,0.74074
ed_lane,period_ns,0.74074
ed_lane,setup_slack_ns,0.017098
ed_lane,synth_cells,29571
ed_lane,timed_endpoints,25713
ed_lane,wire_length_um,171045
