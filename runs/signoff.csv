name,figure,value
shortcut_engine,bench_frames_per_kcycle,442
shortcut_engine,bench_latency_cycles,16
shortcut_engine,cell_area_um2,2.63806e+06
shortcut_engine,core_area_um2,5.31109e+06
shortcut_engine,die_area_um2,5.40623e+06
shortcut_engine,excepted_endpoints,44140
shortcut_engine,exceptions,10
shortcut_engine,hold_slack_ns,0.087264
shortcut_engine,max_delays_ns,6.43
shortcut_engine,period_ns,6.43
shortcut_engine,power_mw,229.752
shortcut_engine,setup_slack_ns,0.163849
shortcut_engine,synth_cells,113639
shortcut_engine,timed_endpoints,136371
shortcut_engine,wire_length_um,1.03549e+07
shortcut_engine_eco,bench_frames_per_kcycle,442
shortcut_engine_eco,bench_latency_cycles,16
shortcut_engine_eco,cell_area_um2,2.64335e+06
shortcut_engine_eco,core_area_um2,5.31109e+06
shortcut_engine_eco,die_area_um2,5.40623e+06
shortcut_engine_eco,eco_cells_moved_resized,86
shortcut_engine_eco,excepted_endpoints,44152
shortcut_engine_eco,exceptions,10
shortcut_engine_eco,hold_slack_ns,0.087264
shortcut_engine_eco,max_delays_ns,6.43
shortcut_engine_eco,period_ns,6.43
shortcut_engine_eco,power_mw,229.833
shortcut_engine_eco,setup_slack_ns,0.121995
shortcut_engine_eco,synth_cells,113266
shortcut_engine_eco,timed_endpoints,136407
shortcut_engine_eco,wire_length_um,1.03927e+07
shortcut_engine_m1,bench_frames_per_kcycle,442
shortcut_engine_m1,bench_latency_cycles,16
shortcut_engine_m1,cell_area_um2,2.63806e+06
shortcut_engine_m1,core_area_um2,5.31109e+06
shortcut_engine_m1,die_area_um2,5.40623e+06
shortcut_engine_m1,excepted_endpoints,44164
shortcut_engine_m1,exceptions,10
shortcut_engine_m1,hold_slack_ns,0.088882
shortcut_engine_m1,max_delays_ns,6.43
shortcut_engine_m1,period_ns,6.43
shortcut_engine_m1,power_mw,229.799
shortcut_engine_m1,setup_slack_ns,0.096017
shortcut_engine_m1,synth_cells,112860
shortcut_engine_m1,timed_endpoints,136427
shortcut_engine_m1,wire_length_um,1.03714e+07
