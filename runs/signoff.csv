name,figure,value
ula,bench_cycles,51252
ula,bench_small_bytes_per_kcycle,2766
ula,bench_throughput_bytes_per_kcycle,3196
ula,cell_area_um2,11477.8
ula,core_area_um2,34668.7
ula,die_area_um2,35489.1
ula,die_aspect,1.39472
ula,excepted_endpoints,858
ula,exceptions,10
ula,hold_slack_ns,0.01255
ula,max_delays_ns,4.9375
ula,period_ns,0.9375
ula,power_mw,73.1058
ula,setup_slack_ns,0.035892
ula,synth_cells,69059
ula,timed_endpoints,60366
ula,wire_length_um,602706
ula_1200,bench_cycles,51221
ula_1200,bench_small_bytes_per_kcycle,2801
ula_1200,bench_throughput_bytes_per_kcycle,3198
ula_1200,cell_area_um2,11521.3
ula_1200,core_area_um2,34668.7
ula_1200,die_area_um2,35489.1
ula_1200,die_aspect,1.39472
ula_1200,excepted_endpoints,858
ula_1200,exceptions,10
ula_1200,hold_slack_ns,0.010228
ula_1200,max_delays_ns,4.8333
ula_1200,period_ns,0.8333
ula_1200,power_mw,78.7723
ula_1200,setup_slack_ns,0.037749
ula_1200,synth_cells,69325
ula_1200,timed_endpoints,60366
ula_1200,wire_length_um,593300
ula_1200_ctx,bench_cycles,51221
ula_1200_ctx,bench_small_bytes_per_kcycle,2801
ula_1200_ctx,bench_throughput_bytes_per_kcycle,3198
ula_1200_ctx,cell_area_um2,11465.3
ula_1200_ctx,core_area_um2,34668.7
ula_1200_ctx,die_area_um2,35489.1
ula_1200_ctx,die_aspect,1.39472
ula_1200_ctx,excepted_endpoints,858
ula_1200_ctx,exceptions,10
ula_1200_ctx,hold_slack_ns,0.01094
ula_1200_ctx,max_delays_ns,4.8333
ula_1200_ctx,period_ns,0.8333
ula_1200_ctx,power_mw,78.2207
ula_1200_ctx,setup_slack_ns,0.029021
ula_1200_ctx,synth_cells,68611
ula_1200_ctx,timed_endpoints,60374
ula_1200_ctx,wire_length_um,583692
ula_ctx,bench_cycles,51252
ula_ctx,bench_small_bytes_per_kcycle,2766
ula_ctx,bench_throughput_bytes_per_kcycle,3196
ula_ctx,cell_area_um2,11426.3
ula_ctx,core_area_um2,34668.7
ula_ctx,die_area_um2,35489.1
ula_ctx,die_aspect,1.39472
ula_ctx,excepted_endpoints,858
ula_ctx,exceptions,10
ula_ctx,hold_slack_ns,0.010404
ula_ctx,max_delays_ns,4.9375
ula_ctx,period_ns,0.9375
ula_ctx,power_mw,72.9182
ula_ctx,setup_slack_ns,0.046183
ula_ctx,synth_cells,68370
ula_ctx,timed_endpoints,60374
ula_ctx,wire_length_um,582432
ula_poll,bench_cycles,51252
ula_poll,bench_small_bytes_per_kcycle,2766
ula_poll,bench_throughput_bytes_per_kcycle,3196
ula_poll,cell_area_um2,11324
ula_poll,core_area_um2,34668.7
ula_poll,die_area_um2,35489.1
ula_poll,die_aspect,1.39472
ula_poll,excepted_endpoints,856
ula_poll,exceptions,10
ula_poll,hold_slack_ns,0.011941
ula_poll,max_delays_ns,4.9375
ula_poll,period_ns,0.9375
ula_poll,power_mw,72.7935
ula_poll,setup_slack_ns,0.034998
ula_poll,synth_cells,69367
ula_poll,timed_endpoints,60370
ula_poll,wire_length_um,584216
