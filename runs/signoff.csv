name,figure,value
ilv_lane,bench_frame_cycles,256
ilv_lane,cell_area_um2,2353.18
ilv_lane,core_area_um2,3392.33
ilv_lane,die_area_um2,3521.97
ilv_lane,excepted_endpoints,1956
ilv_lane,exceptions,42
ilv_lane,hold_slack_ns,0.003894
ilv_lane,max_delays_ns,1
ilv_lane,period_ns,1
ilv_lane,power_mw,5.08199
ilv_lane,setup_slack_ns,0.038836
ilv_lane,synth_cells,11770
ilv_lane,timed_endpoints,22201
ilv_lane,wire_length_um,56865.6
