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
