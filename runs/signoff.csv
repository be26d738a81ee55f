name,figure,value
sundowner_amo,bench_cold_rate_pct,84.5
sundowner_amo,bench_cold_stream_rate_pct,78
sundowner_amo,bench_idle_end_ns,7982
sundowner_amo,bench_idle_start_ns,5982
sundowner_amo,bench_isolated_owned_port_estimate_cycles,6.8
sundowner_amo,bench_load_end_ns,5305
sundowner_amo,bench_load_start_ns,2920
sundowner_amo,bench_owned_cycles_per_request,1.591
sundowner_amo,bench_owned_port_latency_cycles,16
sundowner_amo,bench_owned_stream_port_latency_cycles,16
sundowner_amo,bench_same_line_cycles_per_atomic,1
sundowner_amo,bench_tracker_depth,24
sundowner_amo,bench_unsupported_port_latency_cycles,15.2
sundowner_amo,cell_area_um2,8837.9
sundowner_amo,core_area_um2,24868.4
sundowner_amo,die_area_um2,25596.8
sundowner_amo,excepted_endpoints,756
sundowner_amo,exceptions,37
sundowner_amo,hold_slack_ns,0.008344
sundowner_amo,max_delays_ns,18.5
sundowner_amo,period_ns,1.25
sundowner_amo,power_mw,62.0201
sundowner_amo,setup_slack_ns,0.089556
sundowner_amo,synth_cells,52340
sundowner_amo,timed_endpoints,47880
sundowner_amo,wire_length_um,559407
sundowner_amo_eco1,bench_cold_rate_pct,85.1
sundowner_amo_eco1,bench_cold_stream_rate_pct,78.5
sundowner_amo_eco1,bench_idle_end_ns,7982
sundowner_amo_eco1,bench_idle_start_ns,5982
sundowner_amo_eco1,bench_isolated_owned_port_estimate_cycles,6.8
sundowner_amo_eco1,bench_load_end_ns,5305
sundowner_amo_eco1,bench_load_start_ns,2920
sundowner_amo_eco1,bench_owned_cycles_per_request,1.591
sundowner_amo_eco1,bench_owned_port_latency_cycles,16
sundowner_amo_eco1,bench_owned_stream_port_latency_cycles,16
sundowner_amo_eco1,bench_same_line_cycles_per_atomic,1
sundowner_amo_eco1,bench_tracker_depth,24
sundowner_amo_eco1,bench_unsupported_port_latency_cycles,15.2
sundowner_amo_eco1,cell_area_um2,9050.33
sundowner_amo_eco1,core_area_um2,24868.4
sundowner_amo_eco1,die_area_um2,25596.8
sundowner_amo_eco1,excepted_endpoints,756
sundowner_amo_eco1,exceptions,37
sundowner_amo_eco1,hold_slack_ns,0.007572
sundowner_amo_eco1,max_delays_ns,18.5
sundowner_amo_eco1,period_ns,1.25
sundowner_amo_eco1,power_mw,63.1727
sundowner_amo_eco1,setup_slack_ns,0.028276
sundowner_amo_eco1,synth_cells,52186
sundowner_amo_eco1,timed_endpoints,47782
sundowner_amo_eco1,wire_length_um,579375
