name,figure,value
ohrid_twc,bench_band_pairs_per_kcycle,596
ohrid_twc,bench_cycles,26599
ohrid_twc,bench_pairs_per_kcycle,619
ohrid_twc,bench_workload_end_ns,23906
ohrid_twc,bench_workload_start_ns,286
ohrid_twc,cell_area_um2,8930.09
ohrid_twc,core_area_um2,205849
ohrid_twc,die_area_um2,206193
ohrid_twc,excepted_endpoints,13283
ohrid_twc,exceptions,19
ohrid_twc,hold_slack_ns,-0.105996
ohrid_twc,max_delays_ns,0.888
ohrid_twc,period_ns,0.888
ohrid_twc,power_mw,443.18
ohrid_twc,setup_slack_ns,-0.073842
ohrid_twc,synth_cells,38987
ohrid_twc,timed_endpoints,67572
ohrid_twc,wire_length_um,861420
twc_slice,bench_band_pairs_per_kcycle,596
twc_slice,bench_cycles,26599
twc_slice,bench_pairs_per_kcycle,619
twc_slice,bench_workload_end_ns,23906
twc_slice,bench_workload_start_ns,286
twc_slice,cell_area_um2,6366.3
twc_slice,core_area_um2,25103.3
twc_slice,die_area_um2,25639.3
twc_slice,excepted_endpoints,0
twc_slice,exceptions,1
twc_slice,hold_slack_ns,0.003438
twc_slice,period_ns,0.888
twc_slice,power_mw,68.343
twc_slice,setup_slack_ns,0.005323
twc_slice,synth_cells,40834
twc_slice,timed_endpoints,27083
twc_slice,wire_length_um,407716
