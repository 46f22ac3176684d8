name,figure,value
twc_slice,bench_band_pairs_per_kcycle,596
twc_slice,bench_cycles,26599
twc_slice,bench_pairs_per_kcycle,619
twc_slice,bench_workload_end_ns,23906
twc_slice,bench_workload_start_ns,286
twc_slice,cell_area_um2,6496.22
twc_slice,core_area_um2,25103.3
twc_slice,die_area_um2,25639.3
twc_slice,excepted_endpoints,0
twc_slice,exceptions,1
twc_slice,hold_slack_ns,0.004067
twc_slice,period_ns,0.888
twc_slice,power_mw,68.5924
twc_slice,setup_slack_ns,0.00512
twc_slice,synth_cells,41180
twc_slice,timed_endpoints,27063
twc_slice,wire_length_um,412817
