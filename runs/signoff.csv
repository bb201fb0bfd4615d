name,figure,value
cwa_pool,bench_idle_end_ns,4039.7
cwa_pool,bench_idle_start_ns,133.8
cwa_pool,bench_ingress_bits_per_cycle,120.36
cwa_pool,cell_area_um2,10374.5
cwa_pool,core_area_um2,147303
cwa_pool,die_area_um2,149614
cwa_pool,excepted_endpoints,18
cwa_pool,exceptions,6
cwa_pool,hold_slack_ns,-0.097391
cwa_pool,max_delays_ns,0.976562
cwa_pool,period_ns,0.976562
cwa_pool,power_mw,40.3332
cwa_pool,setup_slack_ns,-0.495071
cwa_pool,synth_cells,64234
cwa_pool,timed_endpoints,50359
cwa_pool,wire_length_um,824380
cwa_slice,bench_codeword_period_cycles,668
cwa_slice,bench_park_restore_cycles,13
cwa_slice,bench_tail_latency_cycles,82
cwa_slice,cell_area_um2,4844.95
cwa_slice,core_area_um2,13632.8
cwa_slice,die_area_um2,14003.8
cwa_slice,excepted_endpoints,0
cwa_slice,exceptions,4
cwa_slice,hold_slack_ns,0.007193
cwa_slice,period_ns,0.976562
cwa_slice,power_mw,30.0413
cwa_slice,setup_slack_ns,0.019439
cwa_slice,synth_cells,28007
cwa_slice,timed_endpoints,24726
cwa_slice,wire_length_um,311905
