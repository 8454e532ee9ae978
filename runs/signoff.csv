name,figure,value
rodeo_ktls,bench_aes128_gbps,25.24
rodeo_ktls,bench_aes256_first_beat_cycles,36
rodeo_ktls,bench_aes256_gbps,18.08
rodeo_ktls,cell_area_um2,11082.2
rodeo_ktls,core_area_um2,30932.9
rodeo_ktls,die_area_um2,32472.6
rodeo_ktls,excepted_endpoints,4
rodeo_ktls,exceptions,6
rodeo_ktls,hold_slack_ns,0.011733
rodeo_ktls,max_delays_ns,3
rodeo_ktls,period_ns,1
rodeo_ktls,power_mw,65.0087
rodeo_ktls,setup_slack_ns,0.012774
rodeo_ktls,synth_cells,79347
rodeo_ktls,timed_endpoints,35035
rodeo_ktls,wire_length_um,774873
rodeo_ktls_eco,bench_aes128_gbps,25.24
rodeo_ktls_eco,bench_aes256_first_beat_cycles,36
rodeo_ktls_eco,bench_aes256_gbps,18.08
rodeo_ktls_eco,cell_area_um2,11194.7
rodeo_ktls_eco,core_area_um2,30932.9
rodeo_ktls_eco,die_area_um2,32472.6
rodeo_ktls_eco,excepted_endpoints,4
rodeo_ktls_eco,exceptions,6
rodeo_ktls_eco,hold_slack_ns,0.011235
rodeo_ktls_eco,max_delays_ns,3
rodeo_ktls_eco,period_ns,1
rodeo_ktls_eco,power_mw,66.0723
rodeo_ktls_eco,setup_slack_ns,0.013869
rodeo_ktls_eco,synth_cells,80449
rodeo_ktls_eco,timed_endpoints,35040
rodeo_ktls_eco,wire_length_um,764187
