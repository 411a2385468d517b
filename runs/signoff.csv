name,figure,value
pcl,bench_cycles,66243
pcl,bench_latency_cycles,21
pcl,bench_lookups_per_us,1060.4
pcl,bench_window_end_ns,62462
pcl,bench_window_start_ns,58580
pcl,cell_area_um2,2527.31
pcl,core_area_um2,97659.7
pcl,die_area_um2,98940.2
pcl,excepted_endpoints,624
pcl,exceptions,11
pcl,hold_slack_ns,0.008775
pcl,max_delays_ns,0.943
pcl,period_ns,0.943
pcl,power_mw,136.445
pcl,setup_slack_ns,0.166331
pcl,synth_cells,9955
pcl,timed_endpoints,21362
pcl,wire_length_um,231908
pcl_1250,bench_cycles,77289
pcl_1250,bench_latency_cycles,21
pcl_1250,bench_lookups_per_us,1250
pcl_1250,bench_window_end_ns,61827
pcl_1250,bench_window_start_ns,58534
pcl_1250,cell_area_um2,2527.31
pcl_1250,core_area_um2,97659.7
pcl_1250,die_area_um2,98940.2
pcl_1250,excepted_endpoints,624
pcl_1250,exceptions,11
pcl_1250,hold_slack_ns,0.008775
pcl_1250,max_delays_ns,0.8
pcl_1250,period_ns,0.8
pcl_1250,power_mw,160.669
pcl_1250,setup_slack_ns,0.047079
pcl_1250,synth_cells,9955
pcl_1250,timed_endpoints,21362
pcl_1250,wire_length_um,231908
pcl_encoder,bench_cycles,66243
pcl_encoder,bench_latency_cycles,21
pcl_encoder,bench_lookups_per_us,1060.4
pcl_encoder,bench_window_end_ns,62462
pcl_encoder,bench_window_start_ns,58580
pcl_encoder,cell_area_um2,2662.7
pcl_encoder,core_area_um2,16238.9
pcl_encoder,die_area_um2,16794.2
pcl_encoder,excepted_endpoints,0
pcl_encoder,exceptions,2
pcl_encoder,hold_slack_ns,0.006039
pcl_encoder,period_ns,0.943
pcl_encoder,power_mw,35.6862
pcl_encoder,setup_slack_ns,0.067478
pcl_encoder,synth_cells,10888
pcl_encoder,timed_endpoints,19788
pcl_encoder,wire_length_um,118234
pcl_encoder_1250,bench_cycles,77289
pcl_encoder_1250,bench_latency_cycles,21
pcl_encoder_1250,bench_lookups_per_us,1250
pcl_encoder_1250,bench_window_end_ns,61827
pcl_encoder_1250,bench_window_start_ns,58534
pcl_encoder_1250,cell_area_um2,2662.7
pcl_encoder_1250,core_area_um2,16238.9
pcl_encoder_1250,die_area_um2,16794.2
pcl_encoder_1250,excepted_endpoints,0
pcl_encoder_1250,exceptions,2
pcl_encoder_1250,hold_slack_ns,0.006039
pcl_encoder_1250,period_ns,0.8
pcl_encoder_1250,power_mw,41.8279
pcl_encoder_1250,setup_slack_ns,0.023426
pcl_encoder_1250,synth_cells,10888
pcl_encoder_1250,timed_endpoints,19788
pcl_encoder_1250,wire_length_um,118234
pcl_search,bench_cycles,66243
pcl_search,bench_latency_cycles,21
pcl_search,bench_lookups_per_us,1060.4
pcl_search,bench_window_end_ns,62462
pcl_search,bench_window_start_ns,58580
pcl_search,cell_area_um2,699.286
pcl_search,core_area_um2,14303.1
pcl_search,die_area_um2,14824.8
pcl_search,excepted_endpoints,0
pcl_search,exceptions,2
pcl_search,hold_slack_ns,0.013192
pcl_search,period_ns,0.943
pcl_search,power_mw,21.982
pcl_search,setup_slack_ns,0.07513
pcl_search,synth_cells,3471
pcl_search,timed_endpoints,5716
pcl_search,wire_length_um,68664.3
pcl_search_1250,bench_cycles,77289
pcl_search_1250,bench_latency_cycles,21
pcl_search_1250,bench_lookups_per_us,1250
pcl_search_1250,bench_window_end_ns,61827
pcl_search_1250,bench_window_start_ns,58534
pcl_search_1250,cell_area_um2,699.286
pcl_search_1250,core_area_um2,14303.1
pcl_search_1250,die_area_um2,14824.8
pcl_search_1250,excepted_endpoints,0
pcl_search_1250,exceptions,2
pcl_search_1250,hold_slack_ns,0.013192
pcl_search_1250,period_ns,0.8
pcl_search_1250,power_mw,25.9313
pcl_search_1250,setup_slack_ns,0.015049
pcl_search_1250,synth_cells,3471
pcl_search_1250,timed_endpoints,5716
pcl_search_1250,wire_length_um,68664.3
