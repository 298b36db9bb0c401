name,figure,value
ecr_tile,bench_pixel_tests_per_cycle,512
ecr_tile,bench_replay_latency_cycles,10
ecr_tile,bench_small_bin_pixel_tests_per_cycle,512
ecr_tile,cell_area_um2,2166.57
ecr_tile,core_area_um2,3346.17
ecr_tile,die_area_um2,3483.45
ecr_tile,excepted_endpoints,0
ecr_tile,exceptions,2
ecr_tile,hold_slack_ns,0.002391
ecr_tile,period_ns,0.909
ecr_tile,power_mw,4.56369
ecr_tile,setup_slack_ns,0.006709
ecr_tile,synth_cells,11169
ecr_tile,timed_endpoints,9854
ecr_tile,wire_length_um,66293.5
ecr_top,bench_pixel_tests_per_cycle,512
ecr_top,bench_replay_latency_cycles,10
ecr_top,bench_small_bin_pixel_tests_per_cycle,512
ecr_top,cell_area_um2,6303.42
ecr_top,core_area_um2,60259.5
ecr_top,die_area_um2,60973.9
ecr_top,excepted_endpoints,1172
ecr_top,exceptions,18
ecr_top,hold_slack_ns,0.014852
ecr_top,max_delays_ns,0.909
ecr_top,period_ns,0.909
ecr_top,power_mw,142.466
ecr_top,setup_slack_ns,0.028566
ecr_top,synth_cells,29851
ecr_top,timed_endpoints,41200
ecr_top,wire_length_um,571437
