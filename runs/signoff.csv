name,figure,value
ilv_lane,bench_frame_cycles,256
ilv_lane,cell_area_um2,2407.01
ilv_lane,core_area_um2,3519.32
ilv_lane,die_area_um2,3651.36
ilv_lane,excepted_endpoints,2096
ilv_lane,exceptions,44
ilv_lane,hold_slack_ns,0.005155
ilv_lane,max_delays_ns,1
ilv_lane,period_ns,1
ilv_lane,power_mw,5.19961
ilv_lane,setup_slack_ns,0.034532
ilv_lane,synth_cells,11775
ilv_lane,timed_endpoints,22201
ilv_lane,wire_length_um,58260.9
ilv_lane_1100,bench_frame_cycles,256
ilv_lane_1100,cell_area_um2,2351.65
ilv_lane_1100,core_area_um2,3519.32
ilv_lane_1100,die_area_um2,3651.36
ilv_lane_1100,excepted_endpoints,2098
ilv_lane_1100,exceptions,46
ilv_lane_1100,hold_slack_ns,0.003806
ilv_lane_1100,max_delays_ns,0.9091
ilv_lane_1100,period_ns,0.9091
ilv_lane_1100,power_mw,5.60309
ilv_lane_1100,setup_slack_ns,0.016668
ilv_lane_1100,synth_cells,11721
ilv_lane_1100,timed_endpoints,22201
ilv_lane_1100,wire_length_um,60433.6
ilv_lane_spare,bench_frame_cycles,256
ilv_lane_spare,cell_area_um2,2355.36
ilv_lane_spare,core_area_um2,3519.32
ilv_lane_spare,die_area_um2,3651.36
ilv_lane_spare,excepted_endpoints,2098
ilv_lane_spare,exceptions,46
ilv_lane_spare,hold_slack_ns,0.003468
ilv_lane_spare,max_delays_ns,1
ilv_lane_spare,period_ns,1
ilv_lane_spare,power_mw,5.1095
ilv_lane_spare,setup_slack_ns,0.037003
ilv_lane_spare,synth_cells,11775
ilv_lane_spare,timed_endpoints,22201
ilv_lane_spare,wire_length_um,58099.2
ilv_top,bench_frame_cycles,256
ilv_top,cell_area_um2,2149.68
ilv_top,core_area_um2,37652.1
ilv_top,die_area_um2,38576.8
ilv_top,excepted_endpoints,1508
ilv_top,exceptions,45
ilv_top,hold_slack_ns,0.010859
ilv_top,max_delays_ns,1
ilv_top,period_ns,1
ilv_top,power_mw,91.1647
ilv_top,setup_slack_ns,0.167509
ilv_top,synth_cells,8955
ilv_top,timed_endpoints,24111
ilv_top,wire_length_um,267175
ilv_top_1100,bench_frame_cycles,256
ilv_top_1100,cell_area_um2,2133.43
ilv_top_1100,core_area_um2,37652.1
ilv_top_1100,die_area_um2,38576.8
ilv_top_1100,excepted_endpoints,1300
ilv_top_1100,exceptions,44
ilv_top_1100,hold_slack_ns,0.007382
ilv_top_1100,max_delays_ns,0.9091
ilv_top_1100,period_ns,0.9091
ilv_top_1100,power_mw,99.6956
ilv_top_1100,setup_slack_ns,0.053751
ilv_top_1100,synth_cells,9267
ilv_top_1100,timed_endpoints,24273
ilv_top_1100,wire_length_um,262189
ilv_top_eco1,bench_frame_cycles,256
ilv_top_eco1,cell_area_um2,2157.01
ilv_top_eco1,core_area_um2,37652.1
ilv_top_eco1,die_area_um2,38576.8
ilv_top_eco1,excepted_endpoints,1508
ilv_top_eco1,exceptions,45
ilv_top_eco1,hold_slack_ns,0.010859
ilv_top_eco1,max_delays_ns,1
ilv_top_eco1,period_ns,1
ilv_top_eco1,power_mw,91.165
ilv_top_eco1,setup_slack_ns,0.167509
ilv_top_eco1,synth_cells,9136
ilv_top_eco1,timed_endpoints,24111
ilv_top_eco1,wire_length_um,267840
ilv_top_m64,bench_frame_cycles,256
ilv_top_m64,cell_area_um2,2190.56
ilv_top_m64,core_area_um2,37652.1
ilv_top_m64,die_area_um2,38576.8
ilv_top_m64,excepted_endpoints,1300
ilv_top_m64,exceptions,44
ilv_top_m64,hold_slack_ns,0.005412
ilv_top_m64,max_delays_ns,1
ilv_top_m64,period_ns,1
ilv_top_m64,power_mw,153.64
ilv_top_m64,setup_slack_ns,0.172613
ilv_top_m64,synth_cells,9159
ilv_top_m64,timed_endpoints,24357
ilv_top_m64,wire_length_um,263224
ilv_top_meco1,bench_frame_cycles,256
ilv_top_meco1,cell_area_um2,2096.87
ilv_top_meco1,core_area_um2,37652.1
ilv_top_meco1,die_area_um2,38576.8
ilv_top_meco1,excepted_endpoints,1300
ilv_top_meco1,exceptions,44
ilv_top_meco1,hold_slack_ns,0.003127
ilv_top_meco1,max_delays_ns,1
ilv_top_meco1,period_ns,1
ilv_top_meco1,power_mw,90.7057
ilv_top_meco1,setup_slack_ns,0.13024
ilv_top_meco1,synth_cells,9161
ilv_top_meco1,timed_endpoints,24117
ilv_top_meco1,wire_length_um,266441
ilv_top_revb,bench_frame_cycles,256
ilv_top_revb,cell_area_um2,2144.67
ilv_top_revb,core_area_um2,37652.1
ilv_top_revb,die_area_um2,38576.8
ilv_top_revb,excepted_endpoints,1300
ilv_top_revb,exceptions,44
ilv_top_revb,hold_slack_ns,0.006671
ilv_top_revb,max_delays_ns,1
ilv_top_revb,period_ns,1
ilv_top_revb,power_mw,90.8395
ilv_top_revb,setup_slack_ns,0.171311
ilv_top_revb,synth_cells,9304
ilv_top_revb,timed_endpoints,24273
ilv_top_revb,wire_length_um,269342
ilv_top_spare,bench_frame_cycles,256
ilv_top_spare,cell_area_um2,2096.87
ilv_top_spare,core_area_um2,37652.1
ilv_top_spare,die_area_um2,38576.8
ilv_top_spare,excepted_endpoints,1300
ilv_top_spare,exceptions,44
ilv_top_spare,hold_slack_ns,0.003127
ilv_top_spare,max_delays_ns,1
ilv_top_spare,period_ns,1
ilv_top_spare,power_mw,90.7037
ilv_top_spare,setup_slack_ns,0.175706
ilv_top_spare,synth_cells,9103
ilv_top_spare,timed_endpoints,24111
ilv_top_spare,wire_length_um,265753
ilv_top_v2,bench_frame_cycles,256
ilv_top_v2,cell_area_um2,2051.49
ilv_top_v2,core_area_um2,37652.1
ilv_top_v2,die_area_um2,38576.8
ilv_top_v2,excepted_endpoints,1300
ilv_top_v2,exceptions,44
ilv_top_v2,hold_slack_ns,0.002314
ilv_top_v2,max_delays_ns,1
ilv_top_v2,period_ns,1
ilv_top_v2,power_mw,91.0064
ilv_top_v2,setup_slack_ns,0.17296
ilv_top_v2,synth_cells,9136
ilv_top_v2,timed_endpoints,24111
ilv_top_v2,wire_length_um,260860
