name,figure,value
lpm,bench_idle_end_ns,10067
lpm,bench_idle_start_ns,2067
lpm,bench_latency_cycles,22
lpm,bench_lookup_rate_mlps,1000
lpm,bench_traffic_end_ns,14572
lpm,bench_traffic_start_ns,6571
lpm,cell_area_um2,7854.13
lpm,cell_area_without_spares_um2,7806.53
lpm,core_area_um2,32348.9
lpm,die_area_um2,35578.5
lpm,excepted_endpoints,0
lpm,exceptions,2
lpm,hold_slack_ns,0.005444
lpm,period_ns,1
lpm,placed_cells_without_spares,42331
lpm,power_mw,63.9816
lpm,setup_slack_ns,0.011713
lpm,stdcell_power_mw,9.16276
lpm,synth_cells,36767
lpm,timed_endpoints,48450
lpm,wire_length_um,514427
lpm_eco,bench_idle_end_ns,10067
lpm_eco,bench_idle_start_ns,2067
lpm_eco,bench_latency_cycles,22
lpm_eco,bench_lookup_rate_mlps,1000
lpm_eco,bench_traffic_end_ns,14572
lpm_eco,bench_traffic_start_ns,6571
lpm_eco,cell_area_um2,7854.13
lpm_eco,cell_area_without_spares_um2,7806.53
lpm_eco,core_area_um2,32348.9
lpm_eco,die_area_um2,35578.5
lpm_eco,excepted_endpoints,0
lpm_eco,exceptions,2
lpm_eco,hold_slack_ns,0.005243
lpm_eco,period_ns,1
lpm_eco,placed_cells_without_spares,42331
lpm_eco,power_mw,63.9855
lpm_eco,setup_slack_ns,-0.035214
lpm_eco,stdcell_power_mw,9.16663
lpm_eco,synth_cells,37154
lpm_eco,timed_endpoints,48450
lpm_eco,wire_length_um,516291
