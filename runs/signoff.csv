name,figure,value
dru_lane,bench_lane_cycles_per_tile,64
dru_lane,cell_area_um2,4071.57
dru_lane,core_area_um2,7185.96
dru_lane,die_area_um2,7569.47
dru_lane,excepted_endpoints,0
dru_lane,exceptions,2
dru_lane,hold_slack_ns,0.0042
dru_lane,period_ns,0.8889
dru_lane,power_mw,11.0444
dru_lane,setup_slack_ns,0.028408
dru_lane,synth_cells,23179
dru_lane,timed_endpoints,25644
dru_lane,wire_length_um,181699
dru_top,bench_workload_cycles,2156
dru_top,bench_workload_tiles,336
dru_top,cell_area_um2,12352.3
dru_top,core_area_um2,121137
dru_top,die_area_um2,122761
dru_top,excepted_endpoints,1090
dru_top,exceptions,12
dru_top,hold_slack_ns,0.00151
dru_top,max_delays_ns,10.8889
dru_top,period_ns,0.8889
dru_top,power_mw,206.855
dru_top,setup_slack_ns,0.007465
dru_top,synth_cells,61233
dru_top,tile_interval_cycles,6.41667
dru_top,timed_endpoints,88520
dru_top,wire_length_um,913659
