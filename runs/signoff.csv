name,figure,value
eqf,bench_coef_latency_cycles,2603
eqf,bench_cycles,19719
eqf,bench_latency_one_cycles,1366
eqf,bench_pixel_pairs_per_cycle,2
eqf,bench_ready_after_core_reset_cycles,11
eqf,cell_area_um2,7387.96
eqf,core_area_um2,19490.3
eqf,die_area_um2,20106.6
eqf,excepted_endpoints,700
eqf,exceptions,14
eqf,hold_slack_ns,0.012404
eqf,max_delays_ns,0.941
eqf,period_ns,0.941
eqf,power_mw,34.716
eqf,setup_slack_ns,0.024449
eqf,synth_cells,35797
eqf,timed_endpoints,42662
eqf,wire_length_um,261237
