name,figure,value
pyr_top,bench_frame_cycles,1.05466e+06
pyr_top,cell_area_um2,860267
pyr_top,core_area_um2,3.43475e+06
pyr_top,die_area_um2,3.48297e+06
pyr_top,excepted_endpoints,10518
pyr_top,exceptions,16
pyr_top,hold_slack_ns,0.028026
pyr_top,max_delays_ns,8
pyr_top,period_ns,8.333
pyr_top,power_mw,64.2711
pyr_top,setup_slack_ns,0.131423
pyr_top,synth_cells,48249
pyr_top,timed_endpoints,30204
pyr_top,wire_length_um,3.31635e+06
