name,figure,value
pbuf_bank,bench_mbist_cycles,2640
pbuf_bank,bench_read_cells_per_kcycle,3000
pbuf_bank,bench_read_latency_cycles,6
pbuf_bank,bench_reclaim_pages_per_kcycle,1693
pbuf_bank,bench_write_cells_per_kcycle,1000
pbuf_bank,cell_area_um2,2579.48
pbuf_bank,core_area_um2,11090.7
pbuf_bank,die_area_um2,11321.2
pbuf_bank,excepted_endpoints,0
pbuf_bank,exceptions,6
pbuf_bank,hold_slack_ns,0.007594
pbuf_bank,period_ns,1
pbuf_bank,power_mw,54.4223
pbuf_bank,setup_slack_ns,0.145815
pbuf_bank,synth_cells,15115
pbuf_bank,timed_endpoints,22374
pbuf_bank,wire_length_um,130011
pbuf_top,bench_mbist_cycles,2640
pbuf_top,bench_read_cells_per_kcycle,3000
pbuf_top,bench_read_latency_cycles,6
pbuf_top,bench_reclaim_pages_per_kcycle,1693
pbuf_top,bench_write_cells_per_kcycle,1000
pbuf_top,cell_area_um2,7203.96
pbuf_top,core_area_um2,78251.2
pbuf_top,die_area_um2,78251.2
pbuf_top,excepted_endpoints,410
pbuf_top,exceptions,15
pbuf_top,hold_slack_ns,0.003695
pbuf_top,max_delays_ns,1
pbuf_top,period_ns,1
pbuf_top,power_mw,284.505
pbuf_top,setup_slack_ns,0.026252
pbuf_top,synth_cells,43177
pbuf_top,timed_endpoints,51111
pbuf_top,wire_length_um,687671
pbuf_top_refused,bench_mbist_cycles,2640
pbuf_top_refused,bench_read_cells_per_kcycle,3000
pbuf_top_refused,bench_read_latency_cycles,6
pbuf_top_refused,bench_reclaim_pages_per_kcycle,1693
pbuf_top_refused,bench_refused_per_kcycle,38
pbuf_top_refused,bench_write_cells_per_kcycle,1000
pbuf_top_refused,cell_area_um2,7269.76
pbuf_top_refused,core_area_um2,78251.2
pbuf_top_refused,die_area_um2,78251.2
pbuf_top_refused,excepted_endpoints,538
pbuf_top_refused,exceptions,15
pbuf_top_refused,hold_slack_ns,0.003864
pbuf_top_refused,max_delays_ns,1
pbuf_top_refused,period_ns,1
pbuf_top_refused,power_mw,284.585
pbuf_top_refused,setup_slack_ns,0.026392
pbuf_top_refused,synth_cells,43865
pbuf_top_refused,timed_endpoints,51693
pbuf_top_refused,wire_length_um,702009
pbuf_top_release12,bench_mbist_cycles,2640
pbuf_top_release12,bench_read_cells_per_kcycle,3000
pbuf_top_release12,bench_read_latency_cycles,6
pbuf_top_release12,bench_reclaim_pages_per_kcycle,1693
pbuf_top_release12,bench_refused_per_kcycle,24
pbuf_top_release12,bench_write_cells_per_kcycle,1000
pbuf_top_release12,cell_area_um2,8172.16
pbuf_top_release12,core_area_um2,78251.2
pbuf_top_release12,die_area_um2,78251.2
pbuf_top_release12,excepted_endpoints,538
pbuf_top_release12,exceptions,15
pbuf_top_release12,hold_slack_ns,0.005878
pbuf_top_release12,max_delays_ns,1
pbuf_top_release12,period_ns,1
pbuf_top_release12,power_mw,285.409
pbuf_top_release12,setup_slack_ns,0.010686
pbuf_top_release12,synth_cells,49317
pbuf_top_release12,timed_endpoints,56397
pbuf_top_release12,wire_length_um,714294
pbuf_top_release13,bench_mbist_cycles,2640
pbuf_top_release13,bench_read_cells_per_kcycle,3000
pbuf_top_release13,bench_read_latency_cycles,6
pbuf_top_release13,bench_reclaim_pages_per_kcycle,1693
pbuf_top_release13,bench_refused_per_kcycle,33
pbuf_top_release13,bench_write_cells_per_kcycle,1000
pbuf_top_release13,cell_area_um2,8049.91
pbuf_top_release13,core_area_um2,78251.2
pbuf_top_release13,die_area_um2,78251.2
pbuf_top_release13,excepted_endpoints,538
pbuf_top_release13,exceptions,15
pbuf_top_release13,hold_slack_ns,0.005099
pbuf_top_release13,max_delays_ns,1
pbuf_top_release13,period_ns,1
pbuf_top_release13,power_mw,285.256
pbuf_top_release13,setup_slack_ns,0.008996
pbuf_top_release13,synth_cells,49403
pbuf_top_release13,timed_endpoints,56415
pbuf_top_release13,wire_length_um,709361
