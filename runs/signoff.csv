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
ilv_top,bench_frame_cycles,256
ilv_top,cell_area_um2,2105.79
ilv_top,core_area_um2,37391.2
ilv_top,die_area_um2,38313.3
ilv_top,excepted_endpoints,1300
ilv_top,exceptions,44
ilv_top,hold_slack_ns,0.010865
ilv_top,max_delays_ns,1
ilv_top,period_ns,1
ilv_top,power_mw,90.7954
ilv_top,setup_slack_ns,0.173604
ilv_top,synth_cells,8977
ilv_top,timed_endpoints,24111
ilv_top,wire_length_um,258256
