name,figure,value
ula,bench_cycles,51252
ula,bench_small_bytes_per_kcycle,2766
ula,bench_throughput_bytes_per_kcycle,3196
ula,cell_area_um2,11321.3
ula,core_area_um2,34668.7
ula,die_area_um2,35489.1
ula,die_aspect,1.39472
ula,excepted_endpoints,856
ula,exceptions,10
ula,hold_slack_ns,0.011941
ula,max_delays_ns,4.9375
ula,period_ns,0.9375
ula,power_mw,72.7882
ula,setup_slack_ns,0.035042
ula,synth_cells,68738
ula,timed_endpoints,60358
ula,wire_length_um,583739
