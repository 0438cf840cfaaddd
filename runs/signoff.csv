name,figure,value
scca,bench_mtones_per_s,750.8
scca,bench_usig_latency_cycles,5
scca,cell_area_um2,19479.2
scca,core_area_um2,82891.8
scca,die_area_um2,85433.4
scca,excepted_endpoints,910
scca,exceptions,8
scca,hold_slack_ns,0.011992
scca,max_delays_ns,0.666
scca,period_ns,0.666
scca,power_mw,202.459
scca,setup_slack_ns,0.02097
scca,synth_cells,105935
scca,timed_endpoints,121171
scca,wire_length_um,1.37396e+06
