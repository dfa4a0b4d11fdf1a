name,figure,value
ttd_channel,bench_latency_n_sclk,164
ttd_channel,bench_latency_w_sclk,164
ttd_channel,bench_samples_per_sclk,1
ttd_channel,cell_area_um2,568020
ttd_channel,core_area_um2,1.33947e+06
ttd_channel,die_area_um2,1.36398e+06
ttd_channel,excepted_endpoints,0
ttd_channel,exceptions,1
ttd_channel,hold_slack_ns,0.106548
ttd_channel,period_ns,7.5
ttd_channel,power_mw,41.0429
ttd_channel,setup_slack_ns,0.609369
ttd_channel,synth_cells,28891
ttd_channel,timed_endpoints,38925
ttd_channel,wire_length_um,1.25325e+06
ttd_tile,bench_latency_n_sclk,164
ttd_tile,bench_latency_w_sclk,164
ttd_tile,bench_samples_per_sclk,1
ttd_tile,cell_area_um2,525096
ttd_tile,core_area_um2,7.02512e+06
ttd_tile,die_area_um2,7.06218e+06
ttd_tile,excepted_endpoints,406
ttd_tile,exceptions,24
ttd_tile,hold_slack_ns,0.089017
ttd_tile,latency_mode_difference_sclk,0
ttd_tile,max_delays_ns,12.5
ttd_tile,period_ns,7.5
ttd_tile,power_mw,200.203
ttd_tile,setup_slack_ns,0.47258
ttd_tile,synth_cells,22845
ttd_tile,timed_endpoints,35696
ttd_tile,wire_length_um,1.72864e+06
