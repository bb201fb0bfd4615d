name,figure,value
cwa_pool,bench_idle_end_ns,4039.7
cwa_pool,bench_idle_start_ns,133.8
cwa_pool,bench_ingress_bits_per_cycle,101.8
cwa_pool,bench_visit_cost_cycles,18.39
cwa_pool,bench_visit_words,5.33
cwa_pool,bench_workload_end_ns,15749.7
cwa_pool,bench_workload_start_ns,4037.7
cwa_pool,cell_area_um2,12755.5
cwa_pool,core_area_um2,149757
cwa_pool,die_area_um2,152106
cwa_pool,excepted_endpoints,32
cwa_pool,exceptions,8
cwa_pool,hold_slack_ns,-0.03134
cwa_pool,max_delays_ns,0.976562
cwa_pool,period_ns,0.976562
cwa_pool,power_mw,300.238
cwa_pool,setup_slack_ns,-0.110555
cwa_pool,synth_cells,74956
cwa_pool,timed_endpoints,57628
cwa_pool,wire_length_um,1091740
cwa_slice,bench_codeword_period_cycles,668
cwa_slice,bench_park_restore_cycles,13
cwa_slice,bench_tail_latency_cycles,82
cwa_slice,cell_area_um2,4862.6
cwa_slice,core_area_um2,13619
cwa_slice,die_area_um2,13989.8
cwa_slice,excepted_endpoints,0
cwa_slice,exceptions,4
cwa_slice,hold_slack_ns,0.004288
cwa_slice,period_ns,0.976562
cwa_slice,power_mw,30.19
cwa_slice,setup_slack_ns,0.023772
cwa_slice,synth_cells,27832
cwa_slice,timed_endpoints,24726
cwa_slice,wire_length_um,317235
