name,figure,value
nrx,bench_cycles,45249
nrx,bench_digest_end_gbps,200
nrx,bench_digest_end_ready_gbps,200
nrx,bench_digest_end_tready_low_percent,0
nrx,bench_ingress_gbps,200
nrx,bench_ingress_tready_low_percent,0
nrx,bench_one_beat_segments_gbps,129
nrx,bench_one_beat_segments_tready_low_percent,35.1
nrx,bench_readahead_cycles_20_segments,61
nrx,bench_short_alternating_32_gbps,200
nrx,bench_short_alternating_32_ready_gbps,200
nrx,bench_short_alternating_32_tready_low_percent,0
nrx,bench_short_alternating_32_w_bound_gbps,204.8
nrx,bench_short_alternating_32_w_busy_percent,97.7
nrx,bench_short_alternating_32_w_carried_gbps,200
nrx,bench_short_alternating_32_w_per_beat,1.25
nrx,bench_short_alternating_40_gbps,194
nrx,bench_short_alternating_40_ready_gbps,194.3
nrx,bench_short_alternating_40_tready_low_percent,2.8
nrx,bench_short_alternating_40_w_bound_gbps,213.3
nrx,bench_short_alternating_40_w_busy_percent,91.5
nrx,bench_short_alternating_40_w_carried_gbps,194.4
nrx,bench_short_alternating_40_w_per_beat,1.204
nrx,bench_short_alternating_48_gbps,200
nrx,bench_short_alternating_48_ready_gbps,200
nrx,bench_short_alternating_48_tready_low_percent,0
nrx,bench_short_alternating_48_w_bound_gbps,219.4
nrx,bench_short_alternating_48_w_busy_percent,91.6
nrx,bench_short_alternating_48_w_carried_gbps,200
nrx,bench_short_alternating_48_w_per_beat,1.172
nrx,bench_short_one_32_gbps,200
nrx,bench_short_one_32_ready_gbps,200
nrx,bench_short_one_32_tready_low_percent,0
nrx,bench_short_one_40_gbps,200
nrx,bench_short_one_40_ready_gbps,200
nrx,bench_short_one_40_tready_low_percent,0
nrx,bench_short_one_48_gbps,200
nrx,bench_short_one_48_ready_gbps,200
nrx,bench_short_one_48_tready_low_percent,0
nrx,bench_stall_tready_low_after_max,8
nrx,cell_area_um2,23232.5
nrx,core_area_um2,62320.8
nrx,die_area_um2,63419.5
nrx,die_aspect,1.40102
nrx,excepted_endpoints,492
nrx,exceptions,25
nrx,hold_slack_ns,0.016224
nrx,max_delays_ns,1
nrx,period_ns,1
nrx,power_mw,128.279
nrx,setup_slack_ns,0.041296
nrx,synth_cells,136958
nrx,timed_endpoints,97512
nrx,wire_length_um,1.40169e+06
