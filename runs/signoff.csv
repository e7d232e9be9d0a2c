name,figure,value
ed_lane,bench_lane_symbols_per_cycle,48
ed_lane,cell_area_um2,4868.48
ed_lane,core_area_um2,7645.75
ed_lane,die_area_um2,7838.21
ed_lane,excepted_endpoints,484
ed_lane,exceptions,10
ed_lane,hold_slack_ns,0.010318
ed_lane,max_delays_ns,0.74074
ed_lane,period_ns,0.74074
ed_lane,power_mw,10.171
ed_lane,setup_slack_ns,0.022865
ed_lane,synth_cells,29571
ed_lane,timed_endpoints,25713
ed_lane,wire_length_um,171554
girona_ed,bench_lane_symbols_per_cycle,48
girona_ed,cell_area_um2,6348.41
girona_ed,core_area_um2,141582
girona_ed,die_area_um2,142561
girona_ed,excepted_endpoints,268
girona_ed,exceptions,12
girona_ed,hold_slack_ns,0.010671
girona_ed,max_delays_ns,4.44444
girona_ed,period_ns,0.74074
girona_ed,power_mw,264.876
girona_ed,setup_slack_ns,0.065675
girona_ed,synth_cells,29904
girona_ed,timed_endpoints,51647
girona_ed,wire_length_um,457468
