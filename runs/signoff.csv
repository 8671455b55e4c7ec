name,figure,value
dalkeith_ibuf,bench_cycles,17908
dalkeith_ibuf,bench_frames_uncongested,704
dalkeith_ibuf,bench_latency_worst_ns,32.561
dalkeith_ibuf,bench_line_rate_pct,100
dalkeith_ibuf,bench_lossless_drops,0
dalkeith_ibuf,cell_area_um2,19580.5
dalkeith_ibuf,core_area_um2,69750.1
dalkeith_ibuf,die_area_um2,72099.3
dalkeith_ibuf,excepted_endpoints,1014
dalkeith_ibuf,exceptions,36
dalkeith_ibuf,hold_slack_ns,0.009403
dalkeith_ibuf,max_delays_ns,5.3276
dalkeith_ibuf,period_ns,0.7092
dalkeith_ibuf,power_mw,109.246
dalkeith_ibuf,setup_slack_ns,0.033742
dalkeith_ibuf,synth_cells,90495
dalkeith_ibuf,timed_endpoints,133469
dalkeith_ibuf,wire_length_um,1.31432e+06
dalkeith_ibuf_eco1,bench_cycles,17061
dalkeith_ibuf_eco1,bench_frames_uncongested,704
dalkeith_ibuf_eco1,bench_latency_worst_ns,32.379
dalkeith_ibuf_eco1,bench_line_rate_pct,100
dalkeith_ibuf_eco1,bench_lossless_drops,0
dalkeith_ibuf_eco1,cell_area_um2,20362.7
dalkeith_ibuf_eco1,core_area_um2,69750.1
dalkeith_ibuf_eco1,die_area_um2,72099.3
dalkeith_ibuf_eco1,excepted_endpoints,1014
dalkeith_ibuf_eco1,exceptions,36
dalkeith_ibuf_eco1,hold_slack_ns,0.006876
dalkeith_ibuf_eco1,max_delays_ns,5.3276
dalkeith_ibuf_eco1,period_ns,0.7092
dalkeith_ibuf_eco1,power_mw,220.377
dalkeith_ibuf_eco1,setup_slack_ns,0.05746
dalkeith_ibuf_eco1,synth_cells,99438
dalkeith_ibuf_eco1,timed_endpoints,132937
dalkeith_ibuf_eco1,wire_length_um,1.34908e+06
dalkeith_ibuf_eco2,bench_cycles,17908
dalkeith_ibuf_eco2,bench_frames_uncongested,704
dalkeith_ibuf_eco2,bench_latency_worst_ns,32.561
dalkeith_ibuf_eco2,bench_line_rate_pct,100
dalkeith_ibuf_eco2,bench_lossless_drops,0
dalkeith_ibuf_eco2,cell_area_um2,20433.2
dalkeith_ibuf_eco2,core_area_um2,69750.1
dalkeith_ibuf_eco2,die_area_um2,72099.3
dalkeith_ibuf_eco2,excepted_endpoints,1014
dalkeith_ibuf_eco2,exceptions,36
dalkeith_ibuf_eco2,hold_slack_ns,0.006876
dalkeith_ibuf_eco2,max_delays_ns,5.3276
dalkeith_ibuf_eco2,period_ns,0.7092
dalkeith_ibuf_eco2,power_mw,220.135
dalkeith_ibuf_eco2,setup_slack_ns,0.057402
dalkeith_ibuf_eco2,synth_cells,99626
dalkeith_ibuf_eco2,timed_endpoints,132953
dalkeith_ibuf_eco2,wire_length_um,1.35779e+06
