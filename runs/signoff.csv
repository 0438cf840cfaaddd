name,figure,value
scca,bench_mtones_per_s,705.2
scca,bench_usig_latency_cycles,5
scca,cell_area_um2,19466.2
scca,core_area_um2,82891.8
scca,die_area_um2,85433.4
scca,excepted_endpoints,910
scca,exceptions,8
scca,hold_slack_ns,0.013685
scca,max_delays_ns,0.709
scca,period_ns,0.709
scca,power_mw,201.699
scca,setup_slack_ns,0.053949
scca,synth_cells,106884
scca,timed_endpoints,121171
scca,wire_length_um,1.3408e+06
