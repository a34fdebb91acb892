name,figure,value
zone_lane,bench_columns_per_cycle,4
zone_lane,bench_latency_cycles,14
zone_lane,bench_samples_per_cycle,4
zone_lane,cell_area_um2,64082.8
zone_lane,core_area_um2,799960
zone_lane,die_area_um2,821733
zone_lane,excepted_endpoints,0
zone_lane,exceptions,2
zone_lane,hold_slack_ns,0.123035
zone_lane,period_ns,7.272
zone_lane,power_mw,0.513583
zone_lane,setup_slack_ns,0.945184
zone_lane,synth_cells,2397
zone_lane,timed_endpoints,4439
zone_lane,wire_length_um,391035
zone_trigger,bench_columns_per_cycle,4
zone_trigger,bench_latency_cycles,14
zone_trigger,bench_samples_per_cycle,4
zone_trigger,cell_area_um2,343929
zone_trigger,core_area_um2,4.07784e+06
zone_trigger,die_area_um2,4.13894e+06
zone_trigger,excepted_endpoints,68
zone_trigger,exceptions,10
zone_trigger,hold_slack_ns,0.090575
zone_trigger,max_delays_ns,7.272
zone_trigger,period_ns,7.272
zone_trigger,power_mw,6.20635
zone_trigger,setup_slack_ns,0.744914
zone_trigger,synth_cells,12417
zone_trigger,timed_endpoints,13934
zone_trigger,wire_length_um,1.42732e+06
