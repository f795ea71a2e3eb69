name,figure,value
shortcut_engine,bench_frames_per_kcycle,442
shortcut_engine,bench_latency_cycles,16
shortcut_engine,cell_area_um2,2.52773e+06
shortcut_engine,core_area_um2,5.31109e+06
shortcut_engine,die_area_um2,5.40623e+06
shortcut_engine,excepted_endpoints,43798
shortcut_engine,exceptions,10
shortcut_engine,hold_slack_ns,0.106343
shortcut_engine,max_delays_ns,6.43
shortcut_engine,period_ns,6.43
shortcut_engine,power_mw,219.039
shortcut_engine,setup_slack_ns,0.12442
shortcut_engine,synth_cells,111881
shortcut_engine,timed_endpoints,134773
shortcut_engine,wire_length_um,9.42297e+06
