name,figure,value
ecr_tile,bench_pixel_tests_per_cycle,512
ecr_tile,bench_replay_latency_cycles,10
ecr_tile,bench_small_bin_pixel_tests_per_cycle,512
ecr_tile,cell_area_um2,2137.28
ecr_tile,core_area_um2,3346.01
ecr_tile,die_area_um2,3485.86
ecr_tile,excepted_endpoints,0
ecr_tile,exceptions,2
ecr_tile,hold_slack_ns,0.009485
ecr_tile,period_ns,0.909
ecr_tile,power_mw,3.62444
ecr_tile,setup_slack_ns,0.030884
ecr_tile,synth_cells,11161
ecr_tile,timed_endpoints,9854
ecr_tile,wire_length_um,67165
