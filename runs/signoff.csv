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
eqf-area,bench_coef_latency_cycles,2603
eqf-area,bench_cycles,19719
eqf-area,bench_latency_one_cycles,1366
eqf-area,bench_pixel_pairs_per_cycle,2
eqf-area,bench_ready_after_core_reset_cycles,11
eqf-area,cell_area_um2,7052.08
eqf-area,core_area_um2,16493.3
eqf-area,die_area_um2,17060.6
eqf-area,excepted_endpoints,708
eqf-area,exceptions,14
eqf-area,hold_slack_ns,0.005602
eqf-area,max_delays_ns,0.941
eqf-area,period_ns,0.941
eqf-area,power_mw,33.5863
eqf-area,setup_slack_ns,0.022467
eqf-area,synth_cells,35864
eqf-area,timed_endpoints,42742
eqf-area,wire_length_um,255251
eqf-eco,bench_coef_latency_cycles,2603
eqf-eco,bench_cycles,19719
eqf-eco,bench_latency_one_cycles,1366
eqf-eco,bench_pixel_pairs_per_cycle,2
eqf-eco,bench_ready_after_core_reset_cycles,11
eqf-eco,cell_area_um2,7405.33
eqf-eco,core_area_um2,19490.3
eqf-eco,die_area_um2,20106.6
eqf-eco,excepted_endpoints,708
eqf-eco,exceptions,14
eqf-eco,hold_slack_ns,0.012404
eqf-eco,max_delays_ns,0.941
eqf-eco,period_ns,0.941
eqf-eco,power_mw,34.727
eqf-eco,setup_slack_ns,0.024446
eqf-eco,synth_cells,35864
eqf-eco,timed_endpoints,42742
eqf-eco,wire_length_um,262648
eqf-fast,bench_coef_latency_cycles,2603
eqf-fast,bench_cycles,19724
eqf-fast,bench_latency_one_cycles,1366
eqf-fast,bench_pixel_pairs_per_cycle,2
eqf-fast,bench_ready_after_core_reset_cycles,12
eqf-fast,cell_area_um2,7376.42
eqf-fast,core_area_um2,19490.3
eqf-fast,die_area_um2,20106.6
eqf-fast,excepted_endpoints,708
eqf-fast,exceptions,14
eqf-fast,hold_slack_ns,0.01001
eqf-fast,max_delays_ns,0.833
eqf-fast,period_ns,0.833
eqf-fast,power_mw,36.1281
eqf-fast,setup_slack_ns,0.021378
eqf-fast,synth_cells,37467
eqf-fast,timed_endpoints,42910
eqf-fast,wire_length_um,258404
eqf-fix,bench_coef_latency_cycles,2603
eqf-fix,bench_cycles,19719
eqf-fix,bench_latency_one_cycles,1366
eqf-fix,bench_pixel_pairs_per_cycle,2
eqf-fix,bench_ready_after_core_reset_cycles,11
eqf-fix,cell_area_um2,6939.02
eqf-fix,core_area_um2,16493.3
eqf-fix,die_area_um2,17060.6
eqf-fix,excepted_endpoints,708
eqf-fix,exceptions,14
eqf-fix,hold_slack_ns,0.00742
eqf-fix,max_delays_ns,0.941
eqf-fix,period_ns,0.941
eqf-fix,power_mw,33.5238
eqf-fix,setup_slack_ns,0.02374
eqf-fix,synth_cells,35706
eqf-fix,timed_endpoints,42910
eqf-fix,wire_length_um,249303
eqf-metal,bench_coef_latency_cycles,2603
eqf-metal,bench_cycles,19719
eqf-metal,bench_latency_one_cycles,1366
eqf-metal,bench_pixel_pairs_per_cycle,2
eqf-metal,bench_ready_after_core_reset_cycles,11
eqf-metal,cell_area_um2,7052.08
eqf-metal,core_area_um2,16493.3
eqf-metal,die_area_um2,17060.6
eqf-metal,excepted_endpoints,708
eqf-metal,exceptions,14
eqf-metal,hold_slack_ns,0.006303
eqf-metal,max_delays_ns,0.941
eqf-metal,period_ns,0.941
eqf-metal,power_mw,33.5863
eqf-metal,setup_slack_ns,0.022467
eqf-metal,synth_cells,35689
eqf-metal,timed_endpoints,42742
eqf-metal,wire_length_um,255297
eqf-power,bench_coef_latency_cycles,2603
eqf-power,bench_cycles,19719
eqf-power,bench_latency_one_cycles,1366
eqf-power,bench_pixel_pairs_per_cycle,2
eqf-power,bench_ready_after_core_reset_cycles,11
eqf-power,cell_area_um2,7098.72
eqf-power,core_area_um2,19490.3
eqf-power,die_area_um2,20106.6
eqf-power,excepted_endpoints,708
eqf-power,exceptions,14
eqf-power,hold_slack_ns,0.00723
eqf-power,max_delays_ns,0.941
eqf-power,period_ns,0.941
eqf-power,power_mw,33.724
eqf-power,setup_slack_ns,0.026063
eqf-power,synth_cells,35864
eqf-power,timed_endpoints,42742
eqf-power,wire_length_um,261578
eqf-ram128,bench_coef_latency_cycles,2603
eqf-ram128,bench_cycles,19719
eqf-ram128,bench_latency_one_cycles,1366
eqf-ram128,bench_pixel_pairs_per_cycle,2
eqf-ram128,bench_ready_after_core_reset_cycles,11
eqf-ram128,cell_area_um2,7439.17
eqf-ram128,core_area_um2,19490.3
eqf-ram128,die_area_um2,20106.6
eqf-ram128,excepted_endpoints,708
eqf-ram128,exceptions,14
eqf-ram128,hold_slack_ns,0.011348
eqf-ram128,max_delays_ns,0.941
eqf-ram128,period_ns,0.941
eqf-ram128,power_mw,32.009
eqf-ram128,setup_slack_ns,0.023005
eqf-ram128,synth_cells,36232
eqf-ram128,timed_endpoints,44641
eqf-ram128,wire_length_um,250257
eqf-respin,bench_coef_latency_cycles,2603
eqf-respin,bench_cycles,19719
eqf-respin,bench_latency_one_cycles,1366
eqf-respin,bench_pixel_pairs_per_cycle,2
eqf-respin,bench_ready_after_core_reset_cycles,11
eqf-respin,cell_area_um2,6964.82
eqf-respin,core_area_um2,16493.3
eqf-respin,die_area_um2,17060.6
eqf-respin,excepted_endpoints,708
eqf-respin,exceptions,14
eqf-respin,hold_slack_ns,0.008077
eqf-respin,max_delays_ns,0.941
eqf-respin,period_ns,0.941
eqf-respin,power_mw,33.4653
eqf-respin,setup_slack_ns,0.024806
eqf-respin,synth_cells,35689
eqf-respin,timed_endpoints,42742
eqf-respin,wire_length_um,246617
