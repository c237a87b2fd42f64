name,figure,value
nrx,bench_cycles,46236
nrx,bench_digest_end_gbps,200
nrx,bench_ingress_gbps,200
nrx,bench_one_beat_segments_gbps,135
nrx,bench_readahead_cycles_20_segments,60
nrx,bench_short_alternating_32_gbps,200
nrx,bench_short_alternating_32_w_bound_gbps,204.8
nrx,bench_short_alternating_32_w_busy_percent,97.7
nrx,bench_short_alternating_32_w_carried_gbps,200
nrx,bench_short_alternating_32_w_per_beat,1.25
nrx,bench_short_alternating_40_gbps,200
nrx,bench_short_alternating_40_w_bound_gbps,213.3
nrx,bench_short_alternating_40_w_busy_percent,94.1
nrx,bench_short_alternating_40_w_carried_gbps,200
nrx,bench_short_alternating_40_w_per_beat,1.205
nrx,bench_short_alternating_48_gbps,200
nrx,bench_short_alternating_48_w_bound_gbps,219.4
nrx,bench_short_alternating_48_w_busy_percent,91.5
nrx,bench_short_alternating_48_w_carried_gbps,199.8
nrx,bench_short_alternating_48_w_per_beat,1.172
nrx,bench_short_one_32_gbps,200
nrx,bench_short_one_40_gbps,200
nrx,bench_short_one_48_gbps,200
nrx,cell_area_um2,23219.2
nrx,core_area_um2,62320.8
nrx,die_area_um2,63419.5
nrx,die_aspect,1.40102
nrx,excepted_endpoints,474
nrx,exceptions,25
nrx,hold_slack_ns,0.012005
nrx,max_delays_ns,1
nrx,period_ns,1
nrx,power_mw,127.991
nrx,setup_slack_ns,0.039102
nrx,synth_cells,136206
nrx,timed_endpoints,98390
nrx,wire_length_um,1.40192e+06
