name,figure,value
engine,bench_conflict_site_cycles,25.352
engine,bench_conflict_sites,64
engine,bench_fill_drain_cycles,56
engine,bench_multipliers,3
engine,bench_plain_conflict_sites,64
engine,bench_plain_fill_drain_cycles,67
engine,bench_plain_select_series_cycles,2360
engine,bench_plain_series_cycles,3245
engine,bench_plain_slot_cycles,1536
engine,bench_plain_stall_backpressure_cycles,0
engine,bench_plain_stall_conflict_cycles,1642
engine,bench_plain_stall_link_cycles,0
engine,bench_select_runs,6
engine,bench_select_series_cycles,2360
engine,bench_series_cycles,2360
engine,bench_site_cycles,12.292
engine,bench_slot_cycles,2304
engine,bench_stall_backpressure_cycles,0
engine,bench_stall_conflict_cycles,0
engine,bench_stall_link_cycles,0
engine,bench_workload_end_ns,4583.6
engine,bench_workload_start_ns,2618.5
engine,cell_area_um2,8462.71
engine,core_area_um2,51116.3
engine,die_area_um2,137599
engine,excepted_endpoints,164
engine,exceptions,14
engine,hold_slack_ns,0.003898
engine,max_delays_ns,0.833
engine,period_ns,0.833
engine,power_mw,184.058
engine,select_cycles_per_run,0
engine,setup_slack_ns,0.00806
engine,site_cycles_times_multipliers,36.876
engine,site_energy_nj,1.88461
engine,site_ns,10.2392
engine,synth_cells,44681
engine,timed_endpoints,45824
engine,wire_length_um,752886
engine_eco1,bench_conflict_site_cycles,25.336
engine_eco1,bench_conflict_sites,64
engine_eco1,bench_fill_drain_cycles,55
engine_eco1,bench_multipliers,3
engine_eco1,bench_plain_conflict_sites,64
engine_eco1,bench_plain_fill_drain_cycles,65
engine_eco1,bench_plain_select_series_cycles,2359
engine_eco1,bench_plain_series_cycles,3243
engine_eco1,bench_plain_slot_cycles,1536
engine_eco1,bench_plain_stall_backpressure_cycles,0
engine_eco1,bench_plain_stall_conflict_cycles,1642
engine_eco1,bench_plain_stall_link_cycles,0
engine_eco1,bench_select_runs,6
engine_eco1,bench_select_series_cycles,2359
engine_eco1,bench_series_cycles,2359
engine_eco1,bench_site_cycles,12.286
engine_eco1,bench_slot_cycles,2304
engine_eco1,bench_stall_backpressure_cycles,0
engine_eco1,bench_stall_conflict_cycles,0
engine_eco1,bench_stall_link_cycles,0
engine_eco1,bench_workload_end_ns,4887.3
engine_eco1,bench_workload_start_ns,2790.5
engine_eco1,cell_area_um2,8006.26
engine_eco1,core_area_um2,51406.7
engine_eco1,die_area_um2,137599
engine_eco1,excepted_endpoints,164
engine_eco1,exceptions,14
engine_eco1,hold_slack_ns,0.005821
engine_eco1,max_delays_ns,0.889
engine_eco1,period_ns,0.889
engine_eco1,power_mw,173.173
engine_eco1,select_cycles_per_run,0
engine_eco1,setup_slack_ns,0.035332
engine_eco1,site_cycles_times_multipliers,36.858
engine_eco1,synth_cells,42161
engine_eco1,timed_endpoints,44068
engine_eco1,wire_length_um,748939
engine_eco2,bench_conflict_site_cycles,25.352
engine_eco2,bench_conflict_sites,64
engine_eco2,bench_fill_drain_cycles,54
engine_eco2,bench_multipliers,3
engine_eco2,bench_plain_conflict_sites,64
engine_eco2,bench_plain_fill_drain_cycles,67
engine_eco2,bench_plain_select_series_cycles,2359
engine_eco2,bench_plain_series_cycles,3245
engine_eco2,bench_plain_slot_cycles,1536
engine_eco2,bench_plain_stall_backpressure_cycles,0
engine_eco2,bench_plain_stall_conflict_cycles,1642
engine_eco2,bench_plain_stall_link_cycles,0
engine_eco2,bench_select_runs,6
engine_eco2,bench_select_series_cycles,2360
engine_eco2,bench_series_cycles,2358
engine_eco2,bench_site_cycles,12.281
engine_eco2,bench_slot_cycles,2304
engine_eco2,bench_stall_backpressure_cycles,0
engine_eco2,bench_stall_conflict_cycles,0
engine_eco2,bench_stall_link_cycles,0
engine_eco2,bench_workload_end_ns,4889.1
engine_eco2,bench_workload_start_ns,2793.1
engine_eco2,cell_area_um2,8249.76
engine_eco2,core_area_um2,51406.7
engine_eco2,die_area_um2,137599
engine_eco2,excepted_endpoints,164
engine_eco2,exceptions,14
engine_eco2,hold_slack_ns,0.004566
engine_eco2,max_delays_ns,0.889
engine_eco2,period_ns,0.889
engine_eco2,power_mw,174.114
engine_eco2,select_cycles_per_run,0.166667
engine_eco2,setup_slack_ns,0.029925
engine_eco2,site_cycles_times_multipliers,36.843
engine_eco2,synth_cells,42782
engine_eco2,timed_endpoints,45370
engine_eco2,wire_length_um,764400
engine_rect,bench_conflict_site_cycles,25.352
engine_rect,bench_conflict_sites,64
engine_rect,bench_fill_drain_cycles,56
engine_rect,bench_multipliers,3
engine_rect,bench_plain_conflict_sites,64
engine_rect,bench_plain_fill_drain_cycles,67
engine_rect,bench_plain_select_series_cycles,2360
engine_rect,bench_plain_series_cycles,3245
engine_rect,bench_plain_slot_cycles,1536
engine_rect,bench_plain_stall_backpressure_cycles,0
engine_rect,bench_plain_stall_conflict_cycles,1642
engine_rect,bench_plain_stall_link_cycles,0
engine_rect,bench_select_runs,6
engine_rect,bench_select_series_cycles,2360
engine_rect,bench_series_cycles,2360
engine_rect,bench_site_cycles,12.292
engine_rect,bench_slot_cycles,2304
engine_rect,bench_stall_backpressure_cycles,0
engine_rect,bench_stall_conflict_cycles,0
engine_rect,bench_stall_link_cycles,0
engine_rect,bench_workload_end_ns,4583.6
engine_rect,bench_workload_start_ns,2618.5
engine_rect,cell_area_um2,8415.96
engine_rect,core_area_um2,51060.3
engine_rect,die_area_um2,105463
engine_rect,excepted_endpoints,164
engine_rect,exceptions,14
engine_rect,hold_slack_ns,0.003807
engine_rect,max_delays_ns,0.833
engine_rect,period_ns,0.833
engine_rect,power_mw,183.694
engine_rect,select_cycles_per_run,0
engine_rect,setup_slack_ns,0.030016
engine_rect,site_cycles_times_multipliers,36.876
engine_rect,site_energy_nj,1.88089
engine_rect,site_ns,10.2392
engine_rect,synth_cells,44681
engine_rect,timed_endpoints,45844
engine_rect,wire_length_um,726209
engine_rf64,bench_conflict_site_cycles,25.352
engine_rf64,bench_conflict_sites,64
engine_rf64,bench_fill_drain_cycles,56
engine_rf64,bench_multipliers,3
engine_rf64,bench_plain_conflict_sites,64
engine_rf64,bench_plain_fill_drain_cycles,67
engine_rf64,bench_plain_select_series_cycles,2360
engine_rf64,bench_plain_series_cycles,3245
engine_rf64,bench_plain_slot_cycles,1536
engine_rf64,bench_plain_stall_backpressure_cycles,0
engine_rf64,bench_plain_stall_conflict_cycles,1642
engine_rf64,bench_plain_stall_link_cycles,0
engine_rf64,bench_select_runs,6
engine_rf64,bench_select_series_cycles,2360
engine_rf64,bench_series_cycles,2360
engine_rf64,bench_site_cycles,12.292
engine_rf64,bench_slot_cycles,2304
engine_rf64,bench_stall_backpressure_cycles,0
engine_rf64,bench_stall_conflict_cycles,0
engine_rf64,bench_stall_link_cycles,0
engine_rf64,bench_workload_end_ns,4583.6
engine_rf64,bench_workload_start_ns,2618.5
engine_rf64,cell_area_um2,8462.01
engine_rf64,core_area_um2,51116.3
engine_rf64,die_area_um2,137599
engine_rf64,excepted_endpoints,164
engine_rf64,exceptions,14
engine_rf64,hold_slack_ns,0.00476
engine_rf64,max_delays_ns,0.833
engine_rf64,period_ns,0.833
engine_rf64,power_mw,190.775
engine_rf64,select_cycles_per_run,0
engine_rf64,setup_slack_ns,0.0323
engine_rf64,site_cycles_times_multipliers,36.876
engine_rf64,site_energy_nj,1.95339
engine_rf64,site_ns,10.2392
engine_rf64,synth_cells,44816
engine_rf64,timed_endpoints,46780
engine_rf64,wire_length_um,770349
tile,bench_conflict_site_cycles,25.352
tile,bench_conflict_sites,64
tile,bench_fill_drain_cycles,56
tile,bench_multipliers,3
tile,bench_plain_conflict_sites,64
tile,bench_plain_fill_drain_cycles,67
tile,bench_plain_series_cycles,3245
tile,bench_plain_slot_cycles,1536
tile,bench_plain_stall_backpressure_cycles,0
tile,bench_plain_stall_conflict_cycles,1642
tile,bench_plain_stall_link_cycles,0
tile,bench_series_cycles,2360
tile,bench_site_cycles,12.292
tile,bench_slot_cycles,2304
tile,bench_stall_backpressure_cycles,0
tile,bench_stall_conflict_cycles,0
tile,bench_stall_link_cycles,0
tile,bench_workload_end_ns,4583.6
tile,bench_workload_start_ns,2618.5
tile,cell_area_um2,3146.68
tile,core_area_um2,5393.43
tile,die_area_um2,5715.36
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.007592
tile,period_ns,0.833
tile,power_mw,10.1474
tile,setup_slack_ns,0.020716
tile,synth_cells,18880
tile,timed_endpoints,13596
tile,wire_length_um,94344.6
