name,figure,value
scca,bench_mtones_per_s,750.8
scca,bench_usig_latency_cycles,5
scca,cell_area_um2,19417.6
scca,core_area_um2,82891.8
scca,die_area_um2,85433.4
scca,excepted_endpoints,910
scca,exceptions,8
scca,hold_slack_ns,0.010083
scca,max_delays_ns,0.666
scca,period_ns,0.666
scca,power_mw,201.728
scca,setup_slack_ns,0.021749
scca,synth_cells,105864
scca,timed_endpoints,121411
scca,wire_length_um,1.35258e+06
