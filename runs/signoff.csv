name,figure,value
ecr_tile,bench_pixel_tests_per_cycle,512
ecr_tile,bench_replay_latency_cycles,10
ecr_tile,bench_small_bin_pixel_tests_per_cycle,512
ecr_tile,cell_area_um2,2168.72
ecr_tile,core_area_um2,3341.04
ecr_tile,die_area_um2,3480.83
ecr_tile,excepted_endpoints,0
ecr_tile,exceptions,2
ecr_tile,hold_slack_ns,0.010526
ecr_tile,period_ns,0.909
ecr_tile,power_mw,3.54763
ecr_tile,setup_slack_ns,0.027555
ecr_tile,synth_cells,11172
ecr_tile,timed_endpoints,9854
ecr_tile,wire_length_um,67570.2
