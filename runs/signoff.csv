name,figure,value
ed_lane,bench_lane_symbols_per_cycle,48
ed_lane,cell_area_um2,4861.07
ed_lane,core_area_um2,7421.39
ed_lane,die_area_um2,7570.17
ed_lane,excepted_endpoints,484
ed_lane,exceptions,10
ed_lane,hold_slack_ns,0.010527
ed_lane,max_delays_ns,0.74074
ed_lane,period_ns,0.74074
ed_lane,power_mw,10.3046
ed_lane,setup_slack_ns,0.028347
ed_lane,synth_cells,29717
ed_lane,timed_endpoints,25718
ed_lane,wire_length_um,166363
girona_ed,bench_lane_symbols_per_cycle,48
girona_ed,cell_area_um2,6350.16
girona_ed,core_area_um2,140130
girona_ed,die_area_um2,141105
girona_ed,excepted_endpoints,268
girona_ed,exceptions,12
girona_ed,hold_slack_ns,0.010496
girona_ed,max_delays_ns,4.44444
girona_ed,period_ns,0.74074
girona_ed,power_mw,134.506
girona_ed,setup_slack_ns,0.03468
girona_ed,synth_cells,30049
girona_ed,timed_endpoints,52775
girona_ed,wire_length_um,450211
