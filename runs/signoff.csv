name,figure,value
mxs_slice,bench_apb_ready_after_reset_ns,169.4
mxs_slice,bench_cycles,9229
mxs_slice,bench_idle_end_ns,5953.3
mxs_slice,bench_idle_latency_cycles,20
mxs_slice,bench_idle_start_ns,3731.3
mxs_slice,bench_load_end_ns,3232.46
mxs_slice,bench_load_start_ns,1241.55
mxs_slice,bench_throughput_pct,100
mxs_slice,cell_area_um2,2743.53
mxs_slice,core_area_um2,15929.9
mxs_slice,die_area_um2,16481.6
mxs_slice,excepted_endpoints,0
mxs_slice,exceptions,2
mxs_slice,hold_slack_ns,0.007104
mxs_slice,period_ns,1.111
mxs_slice,power_mw,55.5454
mxs_slice,setup_slack_ns,0.017439
mxs_slice,synth_cells,16162
mxs_slice,timed_endpoints,11544
mxs_slice,wire_length_um,179749
mxs_slice_eco,bench_apb_ready_after_reset_ns,169.4
mxs_slice_eco,bench_cycles,9229
mxs_slice_eco,bench_drain_left_cells,0
mxs_slice_eco,bench_idle_end_ns,5953.3
mxs_slice_eco,bench_idle_latency_cycles,20
mxs_slice_eco,bench_idle_start_ns,3731.3
mxs_slice_eco,bench_load_end_ns,3232.46
mxs_slice_eco,bench_load_start_ns,1241.55
mxs_slice_eco,bench_throughput_pct,100
mxs_slice_eco,cell_area_um2,2988.97
mxs_slice_eco,core_area_um2,15929.9
mxs_slice_eco,die_area_um2,16481.6
mxs_slice_eco,excepted_endpoints,0
mxs_slice_eco,exceptions,2
mxs_slice_eco,hold_slack_ns,0.002827
mxs_slice_eco,period_ns,1.111
mxs_slice_eco,power_mw,56.0203
mxs_slice_eco,setup_slack_ns,0.00108
mxs_slice_eco,synth_cells,16517
mxs_slice_eco,timed_endpoints,11588
mxs_slice_eco,wire_length_um,215877
mxs_top,bench_apb_ready_after_reset_ns,169.4
mxs_top,bench_cycles,9229
mxs_top,bench_idle_end_ns,5953.3
mxs_top,bench_idle_latency_cycles,20
mxs_top,bench_idle_start_ns,3731.3
mxs_top,bench_load_end_ns,3232.46
mxs_top,bench_load_start_ns,1241.55
mxs_top,bench_throughput_pct,100
mxs_top,cell_area_um2,4258.22
mxs_top,core_area_um2,163108
mxs_top,die_area_um2,163266
mxs_top,excepted_endpoints,236
mxs_top,exceptions,8
mxs_top,hold_slack_ns,-0.026471
mxs_top,max_delays_ns,11.111
mxs_top,period_ns,1.111
mxs_top,power_mw,454.433
mxs_top,setup_slack_ns,-0.004872
mxs_top,synth_cells,16785
mxs_top,timed_endpoints,17718
mxs_top,wire_length_um,601843
mxs_top_eco,bench_apb_ready_after_reset_ns,169.4
mxs_top_eco,bench_cycles,9229
mxs_top_eco,bench_drain_left_cells,0
mxs_top_eco,bench_idle_end_ns,5953.3
mxs_top_eco,bench_idle_latency_cycles,20
mxs_top_eco,bench_idle_start_ns,3731.3
mxs_top_eco,bench_load_end_ns,3232.46
mxs_top_eco,bench_load_start_ns,1241.55
mxs_top_eco,bench_throughput_pct,100
mxs_top_eco,cell_area_um2,4302.18
mxs_top_eco,core_area_um2,163108
mxs_top_eco,die_area_um2,163266
mxs_top_eco,excepted_endpoints,236
mxs_top_eco,exceptions,8
mxs_top_eco,hold_slack_ns,-0.037666
mxs_top_eco,max_delays_ns,11.111
mxs_top_eco,period_ns,1.111
mxs_top_eco,power_mw,457.359
mxs_top_eco,setup_slack_ns,0.009715
mxs_top_eco,synth_cells,16825
mxs_top_eco,timed_endpoints,17722
mxs_top_eco,wire_length_um,611594
