name,figure,value
pyr_top,bench_frame_cycles,1.05466e+06
pyr_top,cell_area_um2,870832
pyr_top,core_area_um2,3.43475e+06
pyr_top,die_area_um2,3.48297e+06
pyr_top,excepted_endpoints,10520
pyr_top,exceptions,16
pyr_top,hold_slack_ns,0.03437
pyr_top,max_delays_ns,8
pyr_top,period_ns,8.333
pyr_top,power_mw,67.1172
pyr_top,setup_slack_ns,0.445087
pyr_top,synth_cells,48507
pyr_top,timed_endpoints,30903
pyr_top,wire_length_um,3.25109e+06
pyr_top_b,bench_frame_cycles,1.05466e+06
pyr_top_b,cell_area_um2,870832
pyr_top_b,core_area_um2,3.43475e+06
pyr_top_b,die_area_um2,3.48297e+06
pyr_top_b,excepted_endpoints,10524
pyr_top_b,exceptions,16
pyr_top_b,hold_slack_ns,0.03437
pyr_top_b,max_delays_ns,8
pyr_top_b,period_ns,8.333
pyr_top_b,power_mw,67.1163
pyr_top_b,setup_slack_ns,0.445087
pyr_top_b,synth_cells,48710
pyr_top_b,timed_endpoints,30905
pyr_top_b,wire_length_um,3.2517e+06
