name,figure,value
sooke_ft,bench_cycles,6435
sooke_ft,bench_idle_end_ns,8657
sooke_ft,bench_idle_start_ns,7593
sooke_ft,bench_latency_cycles,6
sooke_ft,bench_load_end_ns,7187
sooke_ft,bench_load_start_ns,339
sooke_ft,bench_slot_use_ppm,1.00016e+06
sooke_ft,cell_area_um2,7223.08
sooke_ft,core_area_um2,28070.6
sooke_ft,die_area_um2,29568.2
sooke_ft,excepted_endpoints,0
sooke_ft,exceptions,2
sooke_ft,hold_slack_ns,0.004757
sooke_ft,period_ns,1.0638
sooke_ft,power_mw,39.0575
sooke_ft,setup_slack_ns,0.005064
sooke_ft,synth_cells,39822
sooke_ft,timed_endpoints,36496
sooke_ft,wire_length_um,436990
sooke_ft_1000,bench_cycles,6435
sooke_ft_1000,bench_idle_end_ns,8137
sooke_ft_1000,bench_idle_start_ns,7137
sooke_ft_1000,bench_latency_cycles,6
sooke_ft_1000,bench_load_end_ns,6755
sooke_ft_1000,bench_load_start_ns,319
sooke_ft_1000,bench_slot_use_ppm,1.00016e+06
sooke_ft_1000,cell_area_um2,7612.17
sooke_ft_1000,core_area_um2,28070.6
sooke_ft_1000,die_area_um2,29568.2
sooke_ft_1000,excepted_endpoints,0
sooke_ft_1000,exceptions,2
sooke_ft_1000,hold_slack_ns,0.004027
sooke_ft_1000,period_ns,1
sooke_ft_1000,power_mw,43.747
sooke_ft_1000,setup_slack_ns,0.007843
sooke_ft_1000,standard_cell_power_mw,29.4095
sooke_ft_1000,synth_cells,40537
sooke_ft_1000,timed_endpoints,37180
sooke_ft_1000,wire_length_um,458487
sooke_ft_eco,bench_cycles,6435
sooke_ft_eco,bench_idle_end_ns,8657
sooke_ft_eco,bench_idle_start_ns,7593
sooke_ft_eco,bench_latency_cycles,6
sooke_ft_eco,bench_load_end_ns,7187
sooke_ft_eco,bench_load_start_ns,339
sooke_ft_eco,bench_slot_use_ppm,1.00016e+06
sooke_ft_eco,cell_area_um2,7276.41
sooke_ft_eco,core_area_um2,28070.6
sooke_ft_eco,die_area_um2,29568.2
sooke_ft_eco,eco_cells,558
sooke_ft_eco,excepted_endpoints,0
sooke_ft_eco,exceptions,2
sooke_ft_eco,hold_slack_ns,0.001669
sooke_ft_eco,period_ns,1.0638
sooke_ft_eco,power_mw,39.1518
sooke_ft_eco,setup_slack_ns,0.004008
sooke_ft_eco,synth_cells,39825
sooke_ft_eco,timed_endpoints,36496
sooke_ft_eco,wire_length_um,437396
sooke_ft_fix,bench_cycles,6435
sooke_ft_fix,bench_idle_end_ns,8657
sooke_ft_fix,bench_idle_start_ns,7593
sooke_ft_fix,bench_latency_cycles,6
sooke_ft_fix,bench_load_end_ns,7187
sooke_ft_fix,bench_load_start_ns,339
sooke_ft_fix,bench_slot_use_ppm,1.00016e+06
sooke_ft_fix,cell_area_um2,7224.01
sooke_ft_fix,core_area_um2,28070.6
sooke_ft_fix,die_area_um2,29568.2
sooke_ft_fix,excepted_endpoints,0
sooke_ft_fix,exceptions,2
sooke_ft_fix,hold_slack_ns,0.004526
sooke_ft_fix,period_ns,1.0638
sooke_ft_fix,power_mw,39.0585
sooke_ft_fix,setup_slack_ns,0.005009
sooke_ft_fix,synth_cells,39825
sooke_ft_fix,timed_endpoints,36496
sooke_ft_fix,wire_length_um,437249
