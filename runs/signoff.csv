name,figure,value
ula,bench_cycles,51252
ula,bench_small_bytes_per_kcycle,2766
ula,bench_throughput_bytes_per_kcycle,3196
ula,cell_area_um2,12805.2
ula,core_area_um2,36983.4
ula,die_area_um2,37830.7
ula,die_aspect,1.39554
ula,excepted_endpoints,856
ula,exceptions,10
ula,hold_slack_ns,0.009981
ula,max_delays_ns,4.9375
ula,period_ns,0.9375
ula,power_mw,76.0967
ula,setup_slack_ns,0.034801
ula,synth_cells,76631
ula,timed_endpoints,69690
ula,wire_length_um,661729
