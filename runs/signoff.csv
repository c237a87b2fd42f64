name,figure,value
nrx,bench_cycles,48187
nrx,bench_digest_end_gbps,200
nrx,bench_ingress_gbps,200
nrx,bench_one_beat_segments_gbps,129
nrx,bench_readahead_cycles_20_segments,60
nrx,bench_short_alternating_32_gbps,193
nrx,bench_short_alternating_32_w_bound_gbps,204.8
nrx,bench_short_alternating_32_w_busy_percent,89.2
nrx,bench_short_alternating_32_w_carried_gbps,182.7
nrx,bench_short_alternating_32_w_per_beat,1.25
nrx,bench_short_alternating_40_gbps,165
nrx,bench_short_alternating_40_w_bound_gbps,213.3
nrx,bench_short_alternating_40_w_busy_percent,75.3
nrx,bench_short_alternating_40_w_carried_gbps,160
nrx,bench_short_alternating_40_w_per_beat,1.204
nrx,bench_short_alternating_48_gbps,200
nrx,bench_short_alternating_48_w_bound_gbps,219.4
nrx,bench_short_alternating_48_w_busy_percent,93
nrx,bench_short_alternating_48_w_carried_gbps,200
nrx,bench_short_alternating_48_w_per_beat,1.19
nrx,bench_short_one_32_gbps,200
nrx,bench_short_one_40_gbps,200
nrx,bench_short_one_48_gbps,200
nrx,cell_area_um2,22597.6
nrx,core_area_um2,62320.8
nrx,die_area_um2,63419.5
nrx,die_aspect,1.40102
nrx,excepted_endpoints,476
nrx,exceptions,25
nrx,hold_slack_ns,0.011796
nrx,max_delays_ns,1
nrx,period_ns,1
nrx,power_mw,129.029
nrx,setup_slack_ns,0.031167
nrx,synth_cells,133647
nrx,timed_endpoints,98066
nrx,wire_length_um,1.36548e+06
