name,figure,value
pyr_top,bench_frame_cycles,1.05466e+06
pyr_top,cell_area_um2,875862
pyr_top,core_area_um2,3.43475e+06
pyr_top,die_area_um2,3.48297e+06
pyr_top,excepted_endpoints,10502
pyr_top,exceptions,16
pyr_top,hold_slack_ns,0.030853
pyr_top,max_delays_ns,8
pyr_top,period_ns,8.333
pyr_top,power_mw,67.0803
pyr_top,setup_slack_ns,0.376494
pyr_top,synth_cells,48507
pyr_top,timed_endpoints,30894
pyr_top,wire_length_um,3.25717e+06
pyr_top_133,bench_frame_cycles,1.05466e+06
pyr_top_133,cell_area_um2,884081
pyr_top_133,core_area_um2,3.43475e+06
pyr_top_133,die_area_um2,3.48297e+06
pyr_top_133,excepted_endpoints,10492
pyr_top_133,exceptions,16
pyr_top_133,hold_slack_ns,0.036371
pyr_top_133,max_delays_ns,7
pyr_top_133,period_ns,7.5
pyr_top_133,power_mw,75.6913
pyr_top_133,setup_slack_ns,0.285578
pyr_top_133,synth_cells,49305
pyr_top_133,timed_endpoints,30889
pyr_top_133,wire_length_um,3.28181e+06
pyr_top_b,bench_frame_cycles,1.05466e+06
pyr_top_b,cell_area_um2,875862
pyr_top_b,core_area_um2,3.43475e+06
pyr_top_b,die_area_um2,3.48297e+06
pyr_top_b,excepted_endpoints,10506
pyr_top_b,exceptions,16
pyr_top_b,hold_slack_ns,0.030853
pyr_top_b,max_delays_ns,8
pyr_top_b,period_ns,8.333
pyr_top_b,power_mw,67.0793
pyr_top_b,setup_slack_ns,0.376494
pyr_top_b,synth_cells,48710
pyr_top_b,timed_endpoints,30896
pyr_top_b,wire_length_um,3.25778e+06
