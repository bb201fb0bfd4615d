name,figure,value
cwa_slice,bench_codeword_period_cycles,668
cwa_slice,bench_park_restore_cycles,13
cwa_slice,bench_tail_latency_cycles,82
cwa_slice,cell_area_um2,4751.01
cwa_slice,core_area_um2,13629.3
cwa_slice,die_area_um2,14000.3
cwa_slice,excepted_endpoints,0
cwa_slice,exceptions,4
cwa_slice,hold_slack_ns,0.011317
cwa_slice,period_ns,0.976562
cwa_slice,power_mw,26.8147
cwa_slice,setup_slack_ns,0.014485
cwa_slice,synth_cells,27859
cwa_slice,timed_endpoints,24722
cwa_slice,wire_length_um,307516
