name,figure,value
bfc,bench_cycles_per_frame,9
bfc,bench_latency_cycles,25
bfc,bench_merge_cycles,359
bfc,bench_window_end_ns,5004.1
bfc,bench_window_start_ns,3124.7
bfc,cell_area_um2,8668.42
bfc,core_area_um2,22677.8
bfc,die_area_um2,23346.8
bfc,excepted_endpoints,0
bfc,exceptions,2
bfc,hold_slack_ns,0.001624
bfc,period_ns,0.9042
bfc,power_mw,39.2773
bfc,setup_slack_ns,0.020839
bfc,synth_cells,51658
bfc,timed_endpoints,33668
bfc,wire_length_um,325309
