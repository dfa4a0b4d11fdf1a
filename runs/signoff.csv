name,figure,value
ttd_channel,bench_latency_n_sclk,164
ttd_channel,bench_latency_w_sclk,164
ttd_channel,bench_samples_per_sclk,1
ttd_channel,cell_area_um2,575072
ttd_channel,core_area_um2,1.33947e+06
ttd_channel,die_area_um2,1.36398e+06
ttd_channel,excepted_endpoints,0
ttd_channel,exceptions,2
ttd_channel,hold_slack_ns,0.099685
ttd_channel,period_ns,7.5
ttd_channel,power_mw,41.4197
ttd_channel,setup_slack_ns,1.23462
ttd_channel,synth_cells,29571
ttd_channel,timed_endpoints,34775
ttd_channel,wire_length_um,1.30731e+06
ttd_channel_150,bench_latency_n_sclk,164
ttd_channel_150,bench_latency_w_sclk,164
ttd_channel_150,bench_samples_per_sclk,1
ttd_channel_150,cell_area_um2,575072
ttd_channel_150,core_area_um2,1.33947e+06
ttd_channel_150,die_area_um2,1.36398e+06
ttd_channel_150,excepted_endpoints,0
ttd_channel_150,exceptions,2
ttd_channel_150,hold_slack_ns,0.099685
ttd_channel_150,period_ns,6.667
ttd_channel_150,power_mw,46.4292
ttd_channel_150,setup_slack_ns,0.401619
ttd_channel_150,synth_cells,29571
ttd_channel_150,timed_endpoints,34775
ttd_channel_150,wire_length_um,1.30731e+06
ttd_tile,bench_latency_n_sclk,164
ttd_tile,bench_latency_w_sclk,164
ttd_tile,bench_samples_per_sclk,1
ttd_tile,cell_area_um2,526163
ttd_tile,core_area_um2,7.02512e+06
ttd_tile,die_area_um2,7.06218e+06
ttd_tile,excepted_endpoints,406
ttd_tile,exceptions,24
ttd_tile,hold_slack_ns,0.116836
ttd_tile,latency_mode_difference_sclk,0
ttd_tile,max_delays_ns,12.5
ttd_tile,period_ns,7.5
ttd_tile,power_mw,202.196
ttd_tile,setup_slack_ns,1.72006
ttd_tile,synth_cells,22397
ttd_tile,timed_endpoints,35696
ttd_tile,wire_length_um,1.70916e+06
ttd_tile_150,bench_latency_n_sclk,164
ttd_tile_150,bench_latency_w_sclk,164
ttd_tile_150,bench_samples_per_sclk,1
ttd_tile_150,cell_area_um2,526163
ttd_tile_150,core_area_um2,7.02512e+06
ttd_tile_150,die_area_um2,7.06218e+06
ttd_tile_150,excepted_endpoints,406
ttd_tile_150,exceptions,24
ttd_tile_150,hold_slack_ns,0.116836
ttd_tile_150,latency_mode_difference_sclk,0
ttd_tile_150,max_delays_ns,11.667
ttd_tile_150,period_ns,6.667
ttd_tile_150,power_mw,226.667
ttd_tile_150,setup_slack_ns,0.887064
ttd_tile_150,synth_cells,22397
ttd_tile_150,timed_endpoints,35696
ttd_tile_150,wire_length_um,1.70916e+06
