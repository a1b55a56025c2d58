name,figure,value
ula,bench_cycles,51252
ula,bench_small_bytes_per_kcycle,2766
ula,bench_throughput_bytes_per_kcycle,3196
ula,cell_area_um2,12903.1
ula,core_area_um2,36983.4
ula,die_area_um2,37830.7
ula,excepted_endpoints,856
ula,exceptions,10
ula,hold_slack_ns,0.009408
ula,max_delays_ns,4.9375
ula,period_ns,0.9375
ula,power_mw,77.3574
ula,setup_slack_ns,0.03092
ula,synth_cells,76136
ula,timed_endpoints,69586
ula,wire_length_um,671977
