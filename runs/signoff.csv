name,figure,value
viu,bench_latency_cycles,14
viu,bench_pixels_per_lane_cycle,0.9567
viu,bench_workload_end_ns,4656.5
viu,bench_workload_start_ns,376.5
viu,cell_area_um2,10098.1
viu,core_area_um2,36954.5
viu,die_area_um2,37807.1
viu,excepted_endpoints,8744
viu,exceptions,11
viu,hold_slack_ns,0.007191
viu,max_delays_ns,1
viu,period_ns,1
viu,power_mw,91.2527
viu,setup_slack_ns,0.04378
viu,synth_cells,57441
viu,timed_endpoints,47562
viu,wire_length_um,425154
viu_compact,bench_latency_cycles,14
viu_compact,bench_pixels_per_lane_cycle,0.9567
viu_compact,bench_workload_end_ns,4656.5
viu_compact,bench_workload_start_ns,376.5
viu_compact,cell_area_um2,10193.6
viu_compact,core_area_um2,32998
viu_compact,die_area_um2,33804
viu_compact,excepted_endpoints,8744
viu_compact,exceptions,11
viu_compact,hold_slack_ns,0.00832
viu_compact,max_delays_ns,1
viu_compact,period_ns,1
viu_compact,power_mw,91.4002
viu_compact,setup_slack_ns,0.057172
viu_compact,synth_cells,57756
viu_compact,timed_endpoints,47574
viu_compact,wire_length_um,441737
viu_eco,bench_latency_cycles,14
viu_eco,bench_pixels_per_lane_cycle,0.9567
viu_eco,bench_workload_end_ns,4656.5
viu_eco,bench_workload_start_ns,376.5
viu_eco,cell_area_um2,10089
viu_eco,core_area_um2,36954.5
viu_eco,die_area_um2,37807.1
viu_eco,excepted_endpoints,8744
viu_eco,exceptions,11
viu_eco,hold_slack_ns,0.010616
viu_eco,max_delays_ns,1
viu_eco,period_ns,1
viu_eco,power_mw,91.1915
viu_eco,setup_slack_ns,0.045978
viu_eco,synth_cells,57534
viu_eco,timed_endpoints,47570
viu_eco,wire_length_um,428170
viu_fast,bench_latency_cycles,14
viu_fast,bench_pixels_per_lane_cycle,0.9567
viu_fast,bench_workload_end_ns,4267.4
viu_fast,bench_workload_start_ns,372.6
viu_fast,cell_area_um2,10269.7
viu_fast,core_area_um2,36954.5
viu_fast,die_area_um2,37807.1
viu_fast,excepted_endpoints,8744
viu_fast,exceptions,11
viu_fast,hold_slack_ns,0.008958
viu_fast,max_delays_ns,0.909
viu_fast,period_ns,0.909
viu_fast,power_mw,100.197
viu_fast,setup_slack_ns,0.026655
viu_fast,synth_cells,57731
viu_fast,timed_endpoints,47574
viu_fast,wire_length_um,426250
viu_lanes4,bench_latency_cycles,12
viu_lanes4,bench_pixels_per_lane_cycle,0.9691
viu_lanes4,bench_workload_end_ns,3544.5
viu_lanes4,bench_workload_start_ns,375.5
viu_lanes4,cell_area_um2,11827.5
viu_lanes4,core_area_um2,40068.8
viu_lanes4,die_area_um2,40956.4
viu_lanes4,excepted_endpoints,8744
viu_lanes4,exceptions,11
viu_lanes4,hold_slack_ns,0.007639
viu_lanes4,max_delays_ns,1
viu_lanes4,period_ns,1
viu_lanes4,power_mw,96.9395
viu_lanes4,setup_slack_ns,0.046535
viu_lanes4,synth_cells,69475
viu_lanes4,timed_endpoints,52144
viu_lanes4,wire_length_um,504822
viu_mem64,bench_latency_cycles,14
viu_mem64,bench_pixels_per_lane_cycle,0.9567
viu_mem64,bench_workload_end_ns,4656.5
viu_mem64,bench_workload_start_ns,376.5
viu_mem64,cell_area_um2,10221.5
viu_mem64,core_area_um2,36954.5
viu_mem64,die_area_um2,37807.1
viu_mem64,excepted_endpoints,8744
viu_mem64,exceptions,11
viu_mem64,hold_slack_ns,0.011035
viu_mem64,max_delays_ns,1
viu_mem64,period_ns,1
viu_mem64,power_mw,130.146
viu_mem64,setup_slack_ns,0.054126
viu_mem64,synth_cells,57598
viu_mem64,timed_endpoints,47750
viu_mem64,wire_length_um,452573
viu_metal_eco,bench_latency_cycles,14
viu_metal_eco,bench_pixels_per_lane_cycle,0.9567
viu_metal_eco,bench_workload_end_ns,4656.5
viu_metal_eco,bench_workload_start_ns,376.5
viu_metal_eco,cell_area_um2,10204.3
viu_metal_eco,core_area_um2,36954.5
viu_metal_eco,die_area_um2,37807.1
viu_metal_eco,excepted_endpoints,8744
viu_metal_eco,exceptions,11
viu_metal_eco,hold_slack_ns,0.011152
viu_metal_eco,max_delays_ns,1
viu_metal_eco,period_ns,1
viu_metal_eco,power_mw,91.3307
viu_metal_eco,setup_slack_ns,0.043664
viu_metal_eco,synth_cells,57756
viu_metal_eco,timed_endpoints,47574
viu_metal_eco,wire_length_um,434336
viu_spare,bench_latency_cycles,14
viu_spare,bench_pixels_per_lane_cycle,0.9567
viu_spare,bench_workload_end_ns,4656.5
viu_spare,bench_workload_start_ns,376.5
viu_spare,cell_area_um2,10201.5
viu_spare,core_area_um2,36954.5
viu_spare,die_area_um2,37807.1
viu_spare,excepted_endpoints,8744
viu_spare,exceptions,11
viu_spare,hold_slack_ns,0.010298
viu_spare,max_delays_ns,1
viu_spare,period_ns,1
viu_spare,power_mw,91.2416
viu_spare,setup_slack_ns,0.05799
viu_spare,synth_cells,57534
viu_spare,timed_endpoints,47570
viu_spare,wire_length_um,429082
