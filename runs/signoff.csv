name,figure,value
mfe,bench_beats_per_cycle,1
mfe,bench_cycles,5056
mfe,bench_latency_cycles,5
mfe,bench_window_end_ns,4574
mfe,bench_window_start_ns,77
mfe,cell_area_um2,7511.82
mfe,core_area_um2,27549.9
mfe,die_area_um2,29042.4
mfe,excepted_endpoints,765
mfe,exceptions,26
mfe,hold_slack_ns,0.00343
mfe,max_delays_ns,6.846
mfe,period_ns,0.937
mfe,power_mw,85.0438
mfe,setup_slack_ns,0.025161
mfe,synth_cells,46170
mfe,timed_endpoints,40533
mfe,wire_length_um,678970
