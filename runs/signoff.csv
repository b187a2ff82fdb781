name,figure,value
sweetpea,bench_best_update_cycles,1
sweetpea,bench_idle_end_ns,16478.2
sweetpea,bench_idle_start_ns,13788.2
sweetpea,bench_kernel_cycles_per_output,1
sweetpea,bench_kernel_tile_overhead_cycles,3
sweetpea,bench_peak_end_ns,13078.9
sweetpea,bench_peak_start_ns,900.094
sweetpea,bench_row_cycles_per_step,1
sweetpea,bench_sad_cycles_per_candidate,2
sweetpea,bench_sad_tile_overhead_cycles,7
sweetpea,bench_steer_latency_cycles,7
sweetpea,bench_steer_position_cycles,12
sweetpea,cell_area_um2,9275.99
sweetpea,core_area_um2,20022.3
sweetpea,die_area_um2,30153.5
sweetpea,excepted_endpoints,11052
sweetpea,exceptions,17
sweetpea,hold_slack_ns,0.008758
sweetpea,max_delays_ns,10.943
sweetpea,period_ns,0.943
sweetpea,power_mw,71.5234
sweetpea,setup_slack_ns,0.026883
sweetpea,synth_cells,52877
sweetpea,timed_endpoints,69904
sweetpea,wire_length_um,412883
sweetpea_base,bench_best_update_cycles,1
sweetpea_base,bench_idle_end_ns,16478.2
sweetpea_base,bench_idle_start_ns,13788.2
sweetpea_base,bench_kernel_cycles_per_output,1
sweetpea_base,bench_kernel_tile_overhead_cycles,3
sweetpea_base,bench_peak_end_ns,13078.9
sweetpea_base,bench_peak_start_ns,900.094
sweetpea_base,bench_row_cycles_per_step,1
sweetpea_base,bench_sad_cycles_per_candidate,2
sweetpea_base,bench_sad_tile_overhead_cycles,7
sweetpea_base,bench_steer_latency_cycles,7
sweetpea_base,bench_steer_position_cycles,12
sweetpea_base,cell_area_um2,9444.54
sweetpea_base,core_area_um2,20022.3
sweetpea_base,die_area_um2,30153.5
sweetpea_base,excepted_endpoints,11598
sweetpea_base,exceptions,16
sweetpea_base,hold_slack_ns,0.010466
sweetpea_base,max_delays_ns,10.943
sweetpea_base,period_ns,0.943
sweetpea_base,power_mw,71.7425
sweetpea_base,setup_slack_ns,0.027471
sweetpea_base,synth_cells,52728
sweetpea_base,timed_endpoints,82205
sweetpea_base,wire_length_um,419564
sweetpea_eco,bench_best_update_cycles,1
sweetpea_eco,bench_idle_end_ns,16478.2
sweetpea_eco,bench_idle_start_ns,13788.2
sweetpea_eco,bench_kernel_cycles_per_output,1
sweetpea_eco,bench_kernel_tile_overhead_cycles,3
sweetpea_eco,bench_peak_end_ns,13078.9
sweetpea_eco,bench_peak_start_ns,900.094
sweetpea_eco,bench_row_cycles_per_step,1
sweetpea_eco,bench_sad_cycles_per_candidate,2
sweetpea_eco,bench_sad_tile_overhead_cycles,7
sweetpea_eco,bench_steer_latency_cycles,7
sweetpea_eco,bench_steer_position_cycles,12
sweetpea_eco,cell_area_um2,9384.87
sweetpea_eco,core_area_um2,20022.3
sweetpea_eco,die_area_um2,30153.5
sweetpea_eco,excepted_endpoints,11056
sweetpea_eco,exceptions,17
sweetpea_eco,hold_slack_ns,0.011173
sweetpea_eco,max_delays_ns,10.943
sweetpea_eco,period_ns,0.943
sweetpea_eco,power_mw,71.7022
sweetpea_eco,setup_slack_ns,0.030922
sweetpea_eco,synth_cells,53335
sweetpea_eco,timed_endpoints,70521
sweetpea_eco,wire_length_um,420910
sweetpea_fast,bench_best_update_cycles,1
sweetpea_fast,bench_idle_end_ns,15418.2
sweetpea_fast,bench_idle_start_ns,12648.2
sweetpea_fast,bench_kernel_cycles_per_output,1
sweetpea_fast,bench_kernel_tile_overhead_cycles,3
sweetpea_fast,bench_peak_end_ns,11942.2
sweetpea_fast,bench_peak_start_ns,899.888
sweetpea_fast,bench_row_cycles_per_step,1
sweetpea_fast,bench_sad_cycles_per_candidate,2
sweetpea_fast,bench_sad_tile_overhead_cycles,7
sweetpea_fast,bench_steer_latency_cycles,7
sweetpea_fast,bench_steer_position_cycles,12
sweetpea_fast,cell_area_um2,9422.95
sweetpea_fast,core_area_um2,20022.3
sweetpea_fast,die_area_um2,30153.5
sweetpea_fast,excepted_endpoints,11090
sweetpea_fast,exceptions,16
sweetpea_fast,hold_slack_ns,0.010321
sweetpea_fast,max_delays_ns,10.855
sweetpea_fast,period_ns,0.855
sweetpea_fast,power_mw,76.551
sweetpea_fast,setup_slack_ns,0.026321
sweetpea_fast,synth_cells,52851
sweetpea_fast,timed_endpoints,82293
sweetpea_fast,wire_length_um,420532
sweetpea_metal,bench_best_update_cycles,1
sweetpea_metal,bench_idle_end_ns,16478.2
sweetpea_metal,bench_idle_start_ns,13788.2
sweetpea_metal,bench_kernel_cycles_per_output,1
sweetpea_metal,bench_kernel_tile_overhead_cycles,3
sweetpea_metal,bench_peak_end_ns,13078.9
sweetpea_metal,bench_peak_start_ns,900.094
sweetpea_metal,bench_row_cycles_per_step,1
sweetpea_metal,bench_sad_cycles_per_candidate,2
sweetpea_metal,bench_sad_tile_overhead_cycles,7
sweetpea_metal,bench_steer_latency_cycles,7
sweetpea_metal,bench_steer_position_cycles,12
sweetpea_metal,cell_area_um2,9455.73
sweetpea_metal,core_area_um2,20022.3
sweetpea_metal,die_area_um2,30153.5
sweetpea_metal,excepted_endpoints,11064
sweetpea_metal,exceptions,17
sweetpea_metal,hold_slack_ns,0.011173
sweetpea_metal,max_delays_ns,10.943
sweetpea_metal,period_ns,0.943
sweetpea_metal,power_mw,71.7053
sweetpea_metal,setup_slack_ns,0.026833
sweetpea_metal,synth_cells,52789
sweetpea_metal,timed_endpoints,70527
sweetpea_metal,wire_length_um,421434
sweetpea_spares,bench_best_update_cycles,1
sweetpea_spares,bench_idle_end_ns,16478.2
sweetpea_spares,bench_idle_start_ns,13788.2
sweetpea_spares,bench_kernel_cycles_per_output,1
sweetpea_spares,bench_kernel_tile_overhead_cycles,3
sweetpea_spares,bench_peak_end_ns,13078.9
sweetpea_spares,bench_peak_start_ns,900.094
sweetpea_spares,bench_row_cycles_per_step,1
sweetpea_spares,bench_sad_cycles_per_candidate,2
sweetpea_spares,bench_sad_tile_overhead_cycles,7
sweetpea_spares,bench_steer_latency_cycles,7
sweetpea_spares,bench_steer_position_cycles,12
sweetpea_spares,cell_area_um2,9455.73
sweetpea_spares,core_area_um2,20022.3
sweetpea_spares,die_area_um2,30153.5
sweetpea_spares,excepted_endpoints,11056
sweetpea_spares,exceptions,17
sweetpea_spares,hold_slack_ns,0.011173
sweetpea_spares,max_delays_ns,10.943
sweetpea_spares,period_ns,0.943
sweetpea_spares,power_mw,71.7037
sweetpea_spares,setup_slack_ns,0.030922
sweetpea_spares,synth_cells,53335
sweetpea_spares,timed_endpoints,70521
sweetpea_spares,wire_length_um,421317
