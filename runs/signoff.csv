name,figure,value
zone_lane,bench_columns_per_cycle,4
zone_lane,bench_latency_cycles,14
zone_lane,bench_samples_per_cycle,4
zone_lane,cell_area_um2,64830.3
zone_lane,core_area_um2,814593
zone_lane,die_area_um2,836489
zone_lane,excepted_endpoints,0
zone_lane,exceptions,2
zone_lane,hold_slack_ns,0.091286
zone_lane,period_ns,7.272
zone_lane,power_mw,0.51741
zone_lane,setup_slack_ns,1.02021
zone_lane,synth_cells,2397
zone_lane,timed_endpoints,4439
zone_lane,wire_length_um,416568
zone_trigger,bench_columns_per_cycle,4
zone_trigger,bench_latency_cycles,14
zone_trigger,bench_samples_per_cycle,4
zone_trigger,cell_area_um2,348265
zone_trigger,core_area_um2,736944
zone_trigger,die_area_um2,4.268e+06
zone_trigger,excepted_endpoints,80
zone_trigger,exceptions,10
zone_trigger,hold_slack_ns,0.097321
zone_trigger,max_delays_ns,7.272
zone_trigger,period_ns,7.272
zone_trigger,power_mw,8.06809
zone_trigger,setup_slack_ns,0.28294
zone_trigger,synth_cells,12411
zone_trigger,timed_endpoints,14246
zone_trigger,wire_length_um,1.4719e+06
