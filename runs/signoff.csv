name,figure,value
mfe,bench_beats_per_cycle,1
mfe,bench_cycles,5056
mfe,bench_known_miss_beats_per_cycle,0.9981
mfe,bench_latency_cycles,5
mfe,bench_window_end_ns,4574
mfe,bench_window_start_ns,77
mfe,cell_area_um2,7590.79
mfe,core_area_um2,27549.9
mfe,die_area_um2,29042.4
mfe,excepted_endpoints,765
mfe,exceptions,26
mfe,hold_slack_ns,0.003104
mfe,max_delays_ns,6.846
mfe,period_ns,0.937
mfe,power_mw,85.1415
mfe,setup_slack_ns,0.00837
mfe,synth_cells,46979
mfe,timed_endpoints,40645
mfe,wire_length_um,682280
