name,figure,value
cabimas_a,bench_cycles,28335
cabimas_a,bench_loop_latency_cycles,53
cabimas_a,bench_sample_interval_cycles,128
cabimas_a,cell_area_um2,1.29267e+06
cabimas_a,core_area_um2,3.57774e+06
cabimas_a,die_area_um2,3.64905e+06
cabimas_a,excepted_endpoints,332
cabimas_a,exceptions,12
cabimas_a,hold_slack_ns,0.04773
cabimas_a,max_delays_ns,7
cabimas_a,period_ns,7.1428
cabimas_a,power_mw,78.8676
cabimas_a,setup_slack_ns,0.039503
cabimas_a,synth_cells,72180
cabimas_a,timed_endpoints,38315
cabimas_a,wire_length_um,4.49677e+06
cabimas_b,bench_cycles,28335
cabimas_b,bench_loop_latency_cycles,53
cabimas_b,bench_sample_interval_cycles,128
cabimas_b,cell_area_um2,1.28355e+06
cabimas_b,core_area_um2,3.14192e+06
cabimas_b,die_area_um2,3.21116e+06
cabimas_b,excepted_endpoints,332
cabimas_b,exceptions,12
cabimas_b,hold_slack_ns,0.036976
cabimas_b,max_delays_ns,7
cabimas_b,period_ns,7.1428
cabimas_b,power_mw,78.6543
cabimas_b,setup_slack_ns,0.04119
cabimas_b,synth_cells,72180
cabimas_b,timed_endpoints,38317
cabimas_b,wire_length_um,4.2901e+06
