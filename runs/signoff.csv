name,figure,value
ttd_channel,bench_latency_n_sclk,164
ttd_channel,bench_latency_w_sclk,164
ttd_channel,bench_samples_per_sclk,1
ttd_channel,cell_area_um2,559229
ttd_channel,core_area_um2,1.33858e+06
ttd_channel,die_area_um2,1.36307e+06
ttd_channel,excepted_endpoints,0
ttd_channel,exceptions,2
ttd_channel,hold_slack_ns,0.108988
ttd_channel,period_ns,7.5
ttd_channel,power_mw,40.5013
ttd_channel,setup_slack_ns,1.1639
ttd_channel,synth_cells,28287
ttd_channel,timed_endpoints,34519
ttd_channel,wire_length_um,1.22504e+06
ttd_channel_150,bench_latency_n_sclk,164
ttd_channel_150,bench_latency_w_sclk,164
ttd_channel_150,bench_samples_per_sclk,1
ttd_channel_150,cell_area_um2,559229
ttd_channel_150,core_area_um2,1.33858e+06
ttd_channel_150,die_area_um2,1.36307e+06
ttd_channel_150,excepted_endpoints,0
ttd_channel_150,exceptions,2
ttd_channel_150,hold_slack_ns,0.108988
ttd_channel_150,period_ns,6.667
ttd_channel_150,power_mw,45.399
ttd_channel_150,setup_slack_ns,0.330896
ttd_channel_150,synth_cells,28287
ttd_channel_150,timed_endpoints,34519
ttd_channel_150,wire_length_um,1.22504e+06
ttd_tile,bench_latency_n_sclk,164
ttd_tile,bench_latency_w_sclk,164
ttd_tile,bench_samples_per_sclk,1
ttd_tile,cell_area_um2,554960
ttd_tile,core_area_um2,7.00021e+06
ttd_tile,die_area_um2,7.03718e+06
ttd_tile,excepted_endpoints,392
ttd_tile,exceptions,30
ttd_tile,hold_slack_ns,0.121937
ttd_tile,latency_mode_difference_sclk,0
ttd_tile,max_delays_ns,12.5
ttd_tile,period_ns,7.5
ttd_tile,power_mw,198.804
ttd_tile,setup_slack_ns,1.51755
ttd_tile,synth_cells,21889
ttd_tile,timed_endpoints,38533
ttd_tile,wire_length_um,1.76733e+06
ttd_tile_150,bench_latency_n_sclk,164
ttd_tile_150,bench_latency_w_sclk,164
ttd_tile_150,bench_samples_per_sclk,1
ttd_tile_150,cell_area_um2,554960
ttd_tile_150,core_area_um2,7.00021e+06
ttd_tile_150,die_area_um2,7.03718e+06
ttd_tile_150,excepted_endpoints,392
ttd_tile_150,exceptions,30
ttd_tile_150,hold_slack_ns,0.121937
ttd_tile_150,latency_mode_difference_sclk,0
ttd_tile_150,max_delays_ns,11.667
ttd_tile_150,period_ns,6.667
ttd_tile_150,power_mw,222.863
ttd_tile_150,setup_slack_ns,0.684548
ttd_tile_150,synth_cells,21889
ttd_tile_150,timed_endpoints,38533
ttd_tile_150,wire_length_um,1.76733e+06
ttd_tile_row,bench_latency_n_sclk,164
ttd_tile_row,bench_latency_w_sclk,164
ttd_tile_row,bench_samples_per_sclk,1
ttd_tile_row,cell_area_um2,516589
ttd_tile_row,core_area_um2,7.0054e+06
ttd_tile_row,die_area_um2,7.04239e+06
ttd_tile_row,excepted_endpoints,406
ttd_tile_row,exceptions,24
ttd_tile_row,hold_slack_ns,0.122979
ttd_tile_row,latency_mode_difference_sclk,0
ttd_tile_row,max_delays_ns,12.5
ttd_tile_row,period_ns,7.5
ttd_tile_row,power_mw,197.745
ttd_tile_row,setup_slack_ns,1.5255
ttd_tile_row,synth_cells,20943
ttd_tile_row,timed_endpoints,35528
ttd_tile_row,wire_length_um,1.67239e+06
ttd_tile_row_150,bench_latency_n_sclk,164
ttd_tile_row_150,bench_latency_w_sclk,164
ttd_tile_row_150,bench_samples_per_sclk,1
ttd_tile_row_150,cell_area_um2,516589
ttd_tile_row_150,core_area_um2,7.0054e+06
ttd_tile_row_150,die_area_um2,7.04239e+06
ttd_tile_row_150,excepted_endpoints,406
ttd_tile_row_150,exceptions,24
ttd_tile_row_150,hold_slack_ns,0.122979
ttd_tile_row_150,latency_mode_difference_sclk,0
ttd_tile_row_150,max_delays_ns,11.667
ttd_tile_row_150,period_ns,6.667
ttd_tile_row_150,power_mw,221.674
ttd_tile_row_150,setup_slack_ns,0.692499
ttd_tile_row_150,synth_cells,20943
ttd_tile_row_150,timed_endpoints,35528
ttd_tile_row_150,wire_length_um,1.67239e+06
