name,figure,value
cholet_rtb,bench_idle_end_ns,17617.5
cholet_rtb,bench_idle_start_ns,15617.5
cholet_rtb,bench_load_end_ns,15226.5
cholet_rtb,bench_load_start_ns,3226.5
cholet_rtb,bench_replay_latency_cycles,8
cholet_rtb,bench_throughput_alt1_8_pct,100
cholet_rtb,bench_throughput_alt2_7_pct,100
cholet_rtb,bench_throughput_alt3_6_held_pct,100
cholet_rtb,bench_throughput_alt3_6_pct,100
cholet_rtb,bench_throughput_alt4_5_pct,100
cholet_rtb,bench_throughput_four_streams_pct,100
cholet_rtb,bench_throughput_len1_pct,100
cholet_rtb,bench_throughput_len2_pct,100
cholet_rtb,bench_throughput_len3_pct,100
cholet_rtb,bench_throughput_len4_pct,100
cholet_rtb,bench_throughput_len5_pct,100
cholet_rtb,bench_throughput_len6_pct,100
cholet_rtb,bench_throughput_len7_pct,100
cholet_rtb,bench_throughput_len8_pct,100
cholet_rtb,bench_throughput_mixed_pct,100
cholet_rtb,bench_throughput_pct,100
cholet_rtb,bench_throughput_small_long_pct,100
cholet_rtb,bench_throughput_small_mixed_pct,100
cholet_rtb,bench_throughput_small_ordered_pct,100
cholet_rtb,bench_throughput_small_pct,100
cholet_rtb,bench_throughput_small_scattered_pct,100
cholet_rtb,bench_throughput_workload_pct,100
cholet_rtb,cell_area_um2,14987.9
cholet_rtb,core_area_um2,71876.5
cholet_rtb,die_area_um2,73071.5
cholet_rtb,excepted_endpoints,1180
cholet_rtb,exceptions,14
cholet_rtb,hold_slack_ns,-0.002083
cholet_rtb,max_delays_ns,1
cholet_rtb,period_ns,1
cholet_rtb,power_mw,102.328
cholet_rtb,setup_slack_ns,-0.072227
cholet_rtb,synth_cells,83076
cholet_rtb,timed_endpoints,89624
cholet_rtb,wire_length_um,1.16902e+06
