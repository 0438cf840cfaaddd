name,figure,value
scca,bench_mtones_per_s,705.2
scca,bench_usig_latency_cycles,5
scca,cell_area_um2,19206.8
scca,core_area_um2,82891.8
scca,die_area_um2,85433.4
scca,excepted_endpoints,910
scca,exceptions,8
scca,hold_slack_ns,0.013059
scca,max_delays_ns,0.709
scca,period_ns,0.709
scca,power_mw,292.637
scca,setup_slack_ns,0.026499
scca,synth_cells,104528
scca,timed_endpoints,121123
scca,wire_length_um,1.35667e+06
