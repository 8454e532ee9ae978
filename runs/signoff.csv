name,figure,value
rodeo_ktls,bench_aes128_gbps,25.24
rodeo_ktls,bench_aes256_first_beat_cycles,36
rodeo_ktls,bench_aes256_gbps,18.08
rodeo_ktls,cell_area_um2,10928.4
rodeo_ktls,core_area_um2,30932.9
rodeo_ktls,die_area_um2,32472.6
rodeo_ktls,excepted_endpoints,4
rodeo_ktls,exceptions,6
rodeo_ktls,hold_slack_ns,0.0145
rodeo_ktls,max_delays_ns,3
rodeo_ktls,period_ns,1
rodeo_ktls,power_mw,64.3358
rodeo_ktls,setup_slack_ns,-0.013675
rodeo_ktls,synth_cells,78814
rodeo_ktls,timed_endpoints,35106
rodeo_ktls,wire_length_um,753229
