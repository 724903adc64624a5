name,figure,value
kandy_sse,bench_bins_per_cycle,3.9493
kandy_sse,bench_dropped_bins,0
kandy_sse,bench_latency_cycles,13
kandy_sse,cell_area_um2,7845.24
kandy_sse,core_area_um2,18834.1
kandy_sse,die_area_um2,19995.1
kandy_sse,excepted_endpoints,220
kandy_sse,exceptions,14
kandy_sse,hold_slack_ns,0.009171
kandy_sse,max_delays_ns,1
kandy_sse,period_ns,1
kandy_sse,power_mw,73.4651
kandy_sse,setup_slack_ns,0.024557
kandy_sse,synth_cells,54319
kandy_sse,timed_endpoints,27430
kandy_sse,wire_length_um,310380
kandy_sse_1_2,bench_bins_per_cycle,3.9493
kandy_sse_1_2,bench_dropped_bins,0
kandy_sse_1_2,bench_latency_cycles,13
kandy_sse_1_2,cell_area_um2,7733.09
kandy_sse_1_2,core_area_um2,18834.1
kandy_sse_1_2,die_area_um2,19995.1
kandy_sse_1_2,excepted_endpoints,220
kandy_sse_1_2,exceptions,14
kandy_sse_1_2,hold_slack_ns,0.009775
kandy_sse_1_2,max_delays_ns,1
kandy_sse_1_2,period_ns,1
kandy_sse_1_2,power_mw,70.2596
kandy_sse_1_2,setup_slack_ns,0.037896
kandy_sse_1_2,synth_cells,54476
kandy_sse_1_2,timed_endpoints,27492
kandy_sse_1_2,wire_length_um,316914
kandy_sse_alert_bin,bench_bins_per_cycle,3.9493
kandy_sse_alert_bin,bench_dropped_bins,0
kandy_sse_alert_bin,bench_latency_cycles,13
kandy_sse_alert_bin,cell_area_um2,7861.77
kandy_sse_alert_bin,core_area_um2,18834.1
kandy_sse_alert_bin,die_area_um2,19995.1
kandy_sse_alert_bin,excepted_endpoints,220
kandy_sse_alert_bin,exceptions,14
kandy_sse_alert_bin,hold_slack_ns,0.00949
kandy_sse_alert_bin,max_delays_ns,1
kandy_sse_alert_bin,period_ns,1
kandy_sse_alert_bin,power_mw,73.2484
kandy_sse_alert_bin,setup_slack_ns,0.024252
kandy_sse_alert_bin,synth_cells,54476
kandy_sse_alert_bin,timed_endpoints,27490
kandy_sse_alert_bin,wire_length_um,314667
