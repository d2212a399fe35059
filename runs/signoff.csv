name,figure,value
katydid,bench_bist_end_ns,61790
katydid,bench_bist_start_ns,28359
katydid,bench_burst_end_ns,912877
katydid,bench_burst_start_ns,900402
katydid,bench_records_per_600_cycles,100
katydid,bench_slice_edges_per_100_cycles,100
katydid,cell_area_um2,1.04132e+06
katydid,core_area_um2,3.9492e+06
katydid,die_area_um2,7.43936e+06
katydid,excepted_endpoints,2488
katydid,exceptions,23
katydid,hold_slack_ns,0.075359
katydid,max_delays_ns,34.9334
katydid,multicycles,-1
katydid,period_ns,8.3167
katydid,power_mw,172.299
katydid,setup_slack_ns,-1.29688
katydid,synth_cells,44923
katydid,timed_endpoints,97059
katydid,wire_length_um,4.59126e+06
katydid_eco,bench_bist_end_ns,61790
katydid_eco,bench_bist_start_ns,28359
katydid_eco,bench_burst_end_ns,912877
katydid_eco,bench_burst_start_ns,900402
katydid_eco,bench_records_per_600_cycles,100
katydid_eco,bench_slice_edges_per_100_cycles,100
katydid_eco,cell_area_um2,1.04132e+06
katydid_eco,core_area_um2,3.9492e+06
katydid_eco,die_area_um2,7.43936e+06
katydid_eco,excepted_endpoints,2488
katydid_eco,exceptions,23
katydid_eco,hold_slack_ns,0.075359
katydid_eco,max_delays_ns,34.9334
katydid_eco,multicycles,-1
katydid_eco,period_ns,8.3167
katydid_eco,power_mw,172.368
katydid_eco,setup_slack_ns,-1.29688
katydid_eco,synth_cells,44923
katydid_eco,timed_endpoints,97059
katydid_eco,wire_length_um,4.60684e+06
katydid_shield,bench_bist_end_ns,61790
katydid_shield,bench_bist_start_ns,28359
katydid_shield,bench_burst_end_ns,912877
katydid_shield,bench_burst_start_ns,900402
katydid_shield,bench_records_per_600_cycles,100
katydid_shield,bench_slice_edges_per_100_cycles,100
katydid_shield,cell_area_um2,987384
katydid_shield,core_area_um2,3.8011e+06
katydid_shield,die_area_um2,7.23556e+06
katydid_shield,excepted_endpoints,2468
katydid_shield,exceptions,23
katydid_shield,hold_slack_ns,0.070079
katydid_shield,max_delays_ns,34.9334
katydid_shield,multicycles,-1
katydid_shield,period_ns,8.3167
katydid_shield,power_mw,145.369
katydid_shield,setup_slack_ns,-1.28954
katydid_shield,synth_cells,36611
katydid_shield,timed_endpoints,98546
katydid_shield,wire_length_um,4.20983e+06
