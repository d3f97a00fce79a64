name,figure,value
lpm,bench_idle_end_ns,10067
lpm,bench_idle_start_ns,2067
lpm,bench_latency_cycles,22
lpm,bench_lookup_rate_mlps,1000
lpm,bench_traffic_end_ns,14572
lpm,bench_traffic_start_ns,6571
lpm,cell_area_um2,7768.36
lpm,core_area_um2,32348.9
lpm,die_area_um2,35578.5
lpm,excepted_endpoints,0
lpm,exceptions,1
lpm,hold_slack_ns,0.005289
lpm,period_ns,1
lpm,power_mw,64.3576
lpm,setup_slack_ns,0.020897
lpm,stdcell_power_mw,9.53241
lpm,synth_cells,37021
lpm,timed_endpoints,48204
lpm,wire_length_um,520087
