name,figure,value
ed_lane,bench_lane_symbols_per_cycle,48
ed_lane,cell_area_um2,4894.01
ed_lane,core_area_um2,7481.41
ed_lane,die_area_um2,7631.06
ed_lane,excepted_endpoints,484
ed_lane,exceptions,10
ed_lane,hold_slack_ns,0.010615
ed_lane,max_delays_ns,0.74074
ed_lane,period_ns,0.74074
ed_lane,power_mw,10.2757
ed_lane,setup_slack_ns,0.030557
ed_lane,synth_cells,29571
ed_lane,timed_endpoints,25713
ed_lane,wire_length_um,168555
girona_ed,bench_lane_symbols_per_cycle,48
girona_ed,cell_area_um2,6306.33
girona_ed,core_area_um2,140130
girona_ed,die_area_um2,141105
girona_ed,excepted_endpoints,268
girona_ed,exceptions,12
girona_ed,hold_slack_ns,0.010136
girona_ed,max_delays_ns,4.44444
girona_ed,period_ns,0.74074
girona_ed,power_mw,135.476
girona_ed,setup_slack_ns,0.035919
girona_ed,synth_cells,30049
girona_ed,timed_endpoints,52703
girona_ed,wire_length_um,447598
