name,figure,value
ttd_channel,bench_latency_n_sclk,164
ttd_channel,bench_latency_w_sclk,164
ttd_channel,bench_min_pclk_pulse_ns,3.75
ttd_channel,bench_samples_per_sclk,1
ttd_channel,cell_area_um2,546053
ttd_channel,core_area_um2,1.33947e+06
ttd_channel,die_area_um2,1.36398e+06
ttd_channel,excepted_endpoints,0
ttd_channel,exceptions,1
ttd_channel,hold_slack_ns,0.132683
ttd_channel,period_ns,7.5
ttd_channel,power_mw,51.3559
ttd_channel,setup_slack_ns,0.88328
ttd_channel,synth_cells,28232
ttd_channel,timed_endpoints,38793
ttd_channel,wire_length_um,1.14011e+06
