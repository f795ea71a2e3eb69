name,figure,value
shortcut_engine,bench_frames_per_kcycle,442
shortcut_engine,bench_latency_cycles,16
shortcut_engine,cell_area_um2,2.71062e+06
shortcut_engine,core_area_um2,5.31109e+06
shortcut_engine,die_area_um2,5.40623e+06
shortcut_engine,excepted_endpoints,45400
shortcut_engine,exceptions,10
shortcut_engine,hold_slack_ns,0.080116
shortcut_engine,max_delays_ns,6.43
shortcut_engine,period_ns,6.43
shortcut_engine,power_mw,232.783
shortcut_engine,setup_slack_ns,0.177834
shortcut_engine,synth_cells,116886
shortcut_engine,timed_endpoints,140139
shortcut_engine,wire_length_um,1.08562e+07
shortcut_engine_eco,bench_frames_per_kcycle,442
shortcut_engine_eco,bench_latency_cycles,16
shortcut_engine_eco,cell_area_um2,2.71672e+06
shortcut_engine_eco,core_area_um2,5.31109e+06
shortcut_engine_eco,die_area_um2,5.40623e+06
shortcut_engine_eco,eco_cells_moved_resized,90
shortcut_engine_eco,excepted_endpoints,45412
shortcut_engine_eco,exceptions,10
shortcut_engine_eco,hold_slack_ns,0.080116
shortcut_engine_eco,max_delays_ns,6.43
shortcut_engine_eco,period_ns,6.43
shortcut_engine_eco,power_mw,232.863
shortcut_engine_eco,setup_slack_ns,0.089793
shortcut_engine_eco,synth_cells,117257
shortcut_engine_eco,timed_endpoints,140175
shortcut_engine_eco,wire_length_um,1.08968e+07
shortcut_engine_m1,bench_frames_per_kcycle,442
shortcut_engine_m1,bench_latency_cycles,16
shortcut_engine_m1,cell_area_um2,2.71062e+06
shortcut_engine_m1,core_area_um2,5.31109e+06
shortcut_engine_m1,die_area_um2,5.40623e+06
shortcut_engine_m1,excepted_endpoints,45424
shortcut_engine_m1,exceptions,10
shortcut_engine_m1,hold_slack_ns,0.080128
shortcut_engine_m1,max_delays_ns,6.43
shortcut_engine_m1,period_ns,6.43
shortcut_engine_m1,power_mw,232.813
shortcut_engine_m1,setup_slack_ns,0.104082
shortcut_engine_m1,synth_cells,117142
shortcut_engine_m1,timed_endpoints,140195
shortcut_engine_m1,wire_length_um,1.08718e+07
