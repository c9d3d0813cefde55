name,figure,value
fethiye_et,bench_cycles,27531
fethiye_et,bench_env_msps,2212.39
fethiye_et,bench_latency_cycles,26
fethiye_et,bench_workload_end_ns,24852
fethiye_et,bench_workload_start_ns,20830
fethiye_et,cell_area_um2,7815.49
fethiye_et,core_area_um2,18167.4
fethiye_et,die_area_um2,18790.8
fethiye_et,excepted_endpoints,2320
fethiye_et,exceptions,10
fethiye_et,hold_slack_ns,0.010301
fethiye_et,max_delays_ns,0.8
fethiye_et,period_ns,0.9042
fethiye_et,power_mw,45.3176
fethiye_et,setup_slack_ns,0.115112
fethiye_et,synth_cells,47367
fethiye_et,timed_endpoints,28062
fethiye_et,wire_length_um,235980
fethiye_et_1228,bench_cycles,30159
fethiye_et_1228,bench_env_msps,2463.05
fethiye_et_1228,bench_latency_cycles,26
fethiye_et_1228,bench_workload_end_ns,24457
fethiye_et_1228,bench_workload_start_ns,20822
fethiye_et_1228,cell_area_um2,7815.49
fethiye_et_1228,core_area_um2,18167.4
fethiye_et_1228,die_area_um2,18790.8
fethiye_et_1228,excepted_endpoints,2320
fethiye_et_1228,exceptions,10
fethiye_et_1228,hold_slack_ns,0.010301
fethiye_et_1228,max_delays_ns,0.8
fethiye_et_1228,period_ns,0.812
fethiye_et_1228,power_mw,47.191
fethiye_et_1228,setup_slack_ns,0.022912
fethiye_et_1228,synth_cells,47367
fethiye_et_1228,timed_endpoints,28062
fethiye_et_1228,wire_length_um,235980
fethiye_et_1_2,bench_cycles,27323
fethiye_et_1_2,bench_env_msps,2212.39
fethiye_et_1_2,bench_latency_cycles,26
fethiye_et_1_2,bench_workload_end_ns,24664
fethiye_et_1_2,bench_workload_start_ns,20790
fethiye_et_1_2,cell_area_um2,7567.43
fethiye_et_1_2,core_area_um2,18167.4
fethiye_et_1_2,die_area_um2,18790.8
fethiye_et_1_2,excepted_endpoints,2320
fethiye_et_1_2,exceptions,10
fethiye_et_1_2,hold_slack_ns,0.011261
fethiye_et_1_2,max_delays_ns,0.9
fethiye_et_1_2,period_ns,0.9042
fethiye_et_1_2,power_mw,43.3559
fethiye_et_1_2,setup_slack_ns,0.036525
fethiye_et_1_2,synth_cells,46475
fethiye_et_1_2,timed_endpoints,28074
fethiye_et_1_2,wire_length_um,235588
fethiye_et_1_4,bench_cycles,27531
fethiye_et_1_4,bench_env_msps,2212.39
fethiye_et_1_4,bench_latency_cycles,26
fethiye_et_1_4,bench_workload_end_ns,24852
fethiye_et_1_4,bench_workload_start_ns,20830
fethiye_et_1_4,cell_area_um2,7768.44
fethiye_et_1_4,core_area_um2,18167.4
fethiye_et_1_4,die_area_um2,18790.8
fethiye_et_1_4,excepted_endpoints,2320
fethiye_et_1_4,exceptions,10
fethiye_et_1_4,hold_slack_ns,0.011579
fethiye_et_1_4,max_delays_ns,0.9
fethiye_et_1_4,period_ns,0.9042
fethiye_et_1_4,power_mw,43.6681
fethiye_et_1_4,setup_slack_ns,0.026402
fethiye_et_1_4,synth_cells,46883
fethiye_et_1_4,timed_endpoints,28274
fethiye_et_1_4,wire_length_um,227209
