name,figure,value
zone_lane,bench_columns_per_cycle,4
zone_lane,bench_latency_cycles,14
zone_lane,bench_samples_per_cycle,4
zone_lane,cell_area_um2,66891.5
zone_lane,core_area_um2,814593
zone_lane,die_area_um2,836489
zone_lane,excepted_endpoints,0
zone_lane,exceptions,2
zone_lane,hold_slack_ns,0.05763
zone_lane,period_ns,7.272
zone_lane,power_mw,0.554381
zone_lane,setup_slack_ns,0.799624
zone_lane,synth_cells,2392
zone_lane,timed_endpoints,4439
zone_lane,wire_length_um,416793
zone_lane_160,bench_columns_per_cycle,4
zone_lane_160,bench_latency_cycles,14
zone_lane_160,bench_samples_per_cycle,4
zone_lane_160,cell_area_um2,66891.5
zone_lane_160,core_area_um2,814593
zone_lane_160,die_area_um2,836489
zone_lane_160,excepted_endpoints,0
zone_lane_160,exceptions,2
zone_lane_160,hold_slack_ns,0.05763
zone_lane_160,period_ns,6.25
zone_lane_160,power_mw,0.644758
zone_lane_160,setup_slack_ns,0.420824
zone_lane_160,synth_cells,2392
zone_lane_160,timed_endpoints,4439
zone_lane_160,wire_length_um,416793
zone_trigger,bench_columns_per_cycle,4
zone_trigger,bench_latency_cycles,14
zone_trigger,bench_samples_per_cycle,4
zone_trigger,cell_area_um2,355515
zone_trigger,core_area_um2,736944
zone_trigger,die_area_um2,4.268e+06
zone_trigger,excepted_endpoints,80
zone_trigger,exceptions,10
zone_trigger,hold_slack_ns,0.081731
zone_trigger,max_delays_ns,7.272
zone_trigger,period_ns,7.272
zone_trigger,power_mw,8.44782
zone_trigger,setup_slack_ns,1.12064
zone_trigger,synth_cells,12371
zone_trigger,timed_endpoints,14294
zone_trigger,wire_length_um,1.4669e+06
zone_trigger_160,bench_columns_per_cycle,4
zone_trigger_160,bench_latency_cycles,14
zone_trigger_160,bench_samples_per_cycle,4
zone_trigger_160,cell_area_um2,355515
zone_trigger_160,core_area_um2,736944
zone_trigger_160,die_area_um2,4.268e+06
zone_trigger_160,excepted_endpoints,80
zone_trigger_160,exceptions,10
zone_trigger_160,hold_slack_ns,0.081731
zone_trigger_160,max_delays_ns,6.25
zone_trigger_160,period_ns,6.25
zone_trigger_160,power_mw,9.73074
zone_trigger_160,setup_slack_ns,0.186394
zone_trigger_160,synth_cells,12371
zone_trigger_160,timed_endpoints,14294
zone_trigger_160,wire_length_um,1.4669e+06
zone_trigger_eco1,bench_columns_per_cycle,4
zone_trigger_eco1,bench_latency_cycles,14
zone_trigger_eco1,bench_samples_per_cycle,4
zone_trigger_eco1,cell_area_um2,356296
zone_trigger_eco1,core_area_um2,736944
zone_trigger_eco1,die_area_um2,4.268e+06
zone_trigger_eco1,excepted_endpoints,80
zone_trigger_eco1,exceptions,10
zone_trigger_eco1,hold_slack_ns,0.083983
zone_trigger_eco1,max_delays_ns,7.272
zone_trigger_eco1,period_ns,7.272
zone_trigger_eco1,power_mw,8.48758
zone_trigger_eco1,setup_slack_ns,1.11878
zone_trigger_eco1,synth_cells,12480
zone_trigger_eco1,timed_endpoints,14316
zone_trigger_eco1,wire_length_um,1.47452e+06
zone_trigger_eco1_160,bench_columns_per_cycle,4
zone_trigger_eco1_160,bench_latency_cycles,14
zone_trigger_eco1_160,bench_samples_per_cycle,4
zone_trigger_eco1_160,cell_area_um2,356296
zone_trigger_eco1_160,core_area_um2,736944
zone_trigger_eco1_160,die_area_um2,4.268e+06
zone_trigger_eco1_160,excepted_endpoints,80
zone_trigger_eco1_160,exceptions,10
zone_trigger_eco1_160,hold_slack_ns,0.083983
zone_trigger_eco1_160,max_delays_ns,6.25
zone_trigger_eco1_160,period_ns,6.25
zone_trigger_eco1_160,power_mw,9.77683
zone_trigger_eco1_160,setup_slack_ns,0.152989
zone_trigger_eco1_160,synth_cells,12480
zone_trigger_eco1_160,timed_endpoints,14316
zone_trigger_eco1_160,wire_length_um,1.47452e+06
zone_trigger_eco2,bench_columns_per_cycle,4
zone_trigger_eco2,bench_latency_cycles,14
zone_trigger_eco2,bench_samples_per_cycle,4
zone_trigger_eco2,cell_area_um2,357892
zone_trigger_eco2,core_area_um2,736944
zone_trigger_eco2,die_area_um2,4.268e+06
zone_trigger_eco2,excepted_endpoints,120
zone_trigger_eco2,exceptions,12
zone_trigger_eco2,hold_slack_ns,0.084031
zone_trigger_eco2,max_delays_ns,59.588
zone_trigger_eco2,period_ns,7.272
zone_trigger_eco2,power_mw,8.55728
zone_trigger_eco2,setup_slack_ns,1.11535
zone_trigger_eco2,synth_cells,12502
zone_trigger_eco2,timed_endpoints,14344
zone_trigger_eco2,wire_length_um,1.49677e+06
zone_trigger_eco2_160,bench_columns_per_cycle,4
zone_trigger_eco2_160,bench_latency_cycles,14
zone_trigger_eco2_160,bench_samples_per_cycle,4
zone_trigger_eco2_160,cell_area_um2,357892
zone_trigger_eco2_160,core_area_um2,736944
zone_trigger_eco2_160,die_area_um2,4.268e+06
zone_trigger_eco2_160,excepted_endpoints,120
zone_trigger_eco2_160,exceptions,12
zone_trigger_eco2_160,hold_slack_ns,0.084031
zone_trigger_eco2_160,max_delays_ns,55.5
zone_trigger_eco2_160,period_ns,6.25
zone_trigger_eco2_160,power_mw,9.85786
zone_trigger_eco2_160,setup_slack_ns,0.153527
zone_trigger_eco2_160,synth_cells,12502
zone_trigger_eco2_160,timed_endpoints,14344
zone_trigger_eco2_160,wire_length_um,1.49677e+06
zone_trigger_eco3,bench_columns_per_cycle,4
zone_trigger_eco3,bench_latency_cycles,14
zone_trigger_eco3,bench_samples_per_cycle,4
zone_trigger_eco3,cell_area_um2,361878
zone_trigger_eco3,core_area_um2,736944
zone_trigger_eco3,die_area_um2,4.268e+06
zone_trigger_eco3,excepted_endpoints,120
zone_trigger_eco3,exceptions,12
zone_trigger_eco3,hold_slack_ns,0.083365
zone_trigger_eco3,max_delays_ns,59.588
zone_trigger_eco3,period_ns,7.272
zone_trigger_eco3,power_mw,8.56169
zone_trigger_eco3,setup_slack_ns,1.08146
zone_trigger_eco3,synth_cells,12444
zone_trigger_eco3,timed_endpoints,14345
zone_trigger_eco3,wire_length_um,1.51306e+06
zone_trigger_eco3_160,bench_columns_per_cycle,4
zone_trigger_eco3_160,bench_latency_cycles,14
zone_trigger_eco3_160,bench_samples_per_cycle,4
zone_trigger_eco3_160,cell_area_um2,361878
zone_trigger_eco3_160,core_area_um2,736944
zone_trigger_eco3_160,die_area_um2,4.268e+06
zone_trigger_eco3_160,excepted_endpoints,120
zone_trigger_eco3_160,exceptions,12
zone_trigger_eco3_160,hold_slack_ns,0.083365
zone_trigger_eco3_160,max_delays_ns,55.5
zone_trigger_eco3_160,period_ns,6.25
zone_trigger_eco3_160,power_mw,9.86289
zone_trigger_eco3_160,setup_slack_ns,0.089462
zone_trigger_eco3_160,synth_cells,12444
zone_trigger_eco3_160,timed_endpoints,14345
zone_trigger_eco3_160,wire_length_um,1.51306e+06
zone_trigger_eco4,bench_columns_per_cycle,4
zone_trigger_eco4,bench_latency_cycles,14
zone_trigger_eco4,bench_samples_per_cycle,4
zone_trigger_eco4,cell_area_um2,361777
zone_trigger_eco4,core_area_um2,736944
zone_trigger_eco4,die_area_um2,4.268e+06
zone_trigger_eco4,excepted_endpoints,108
zone_trigger_eco4,exceptions,11
zone_trigger_eco4,hold_slack_ns,0.084802
zone_trigger_eco4,max_delays_ns,48.316
zone_trigger_eco4,period_ns,7.272
zone_trigger_eco4,power_mw,8.57374
zone_trigger_eco4,setup_slack_ns,1.08547
zone_trigger_eco4,synth_cells,12436
zone_trigger_eco4,timed_endpoints,14347
zone_trigger_eco4,wire_length_um,1.51521e+06
zone_trigger_eco4_160,bench_columns_per_cycle,4
zone_trigger_eco4_160,bench_latency_cycles,14
zone_trigger_eco4_160,bench_samples_per_cycle,4
zone_trigger_eco4_160,cell_area_um2,361777
zone_trigger_eco4_160,core_area_um2,736944
zone_trigger_eco4_160,die_area_um2,4.268e+06
zone_trigger_eco4_160,excepted_endpoints,108
zone_trigger_eco4_160,exceptions,11
zone_trigger_eco4_160,hold_slack_ns,0.084802
zone_trigger_eco4_160,max_delays_ns,45.25
zone_trigger_eco4_160,period_ns,6.25
zone_trigger_eco4_160,power_mw,9.87687
zone_trigger_eco4_160,setup_slack_ns,0.09347
zone_trigger_eco4_160,synth_cells,12436
zone_trigger_eco4_160,timed_endpoints,14347
zone_trigger_eco4_160,wire_length_um,1.51521e+06
