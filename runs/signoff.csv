name,figure,value
keady_ppht,bench_cycles,39548
keady_ppht,bench_decision_latency,21
keady_ppht,bench_update_cycles,8
keady_ppht,cell_area_um2,1636.79
keady_ppht,core_area_um2,154529
keady_ppht,die_area_um2,154679
keady_ppht,excepted_endpoints,540
keady_ppht,exceptions,32
keady_ppht,hold_slack_ns,0.010094
keady_ppht,max_delays_ns,0.666
keady_ppht,period_ns,0.666
keady_ppht,power_mw,231.605
keady_ppht,setup_slack_ns,0.024265
keady_ppht,synth_cells,9038
keady_ppht,timed_endpoints,9935
keady_ppht,wire_length_um,99299.8
keady_ppht_eco2,bench_cycles,39548
keady_ppht_eco2,bench_decision_latency,21
keady_ppht_eco2,bench_update_cycles,8
keady_ppht_eco2,cell_area_um2,1636.79
keady_ppht_eco2,core_area_um2,154529
keady_ppht_eco2,die_area_um2,154679
keady_ppht_eco2,excepted_endpoints,540
keady_ppht_eco2,exceptions,32
keady_ppht_eco2,hold_slack_ns,0.005825
keady_ppht_eco2,max_delays_ns,0.666
keady_ppht_eco2,period_ns,0.666
keady_ppht_eco2,power_mw,231.605
keady_ppht_eco2,setup_slack_ns,0.022958
keady_ppht_eco2,timed_endpoints,9939
keady_ppht_eco2,wire_length_um,99400.5
keady_ppht_r16,bench_cycles,39548
keady_ppht_r16,bench_decision_latency,21
keady_ppht_r16,bench_update_cycles,8
keady_ppht_r16,cell_area_um2,1652.12
keady_ppht_r16,core_area_um2,154529
keady_ppht_r16,die_area_um2,154679
keady_ppht_r16,excepted_endpoints,540
keady_ppht_r16,exceptions,32
keady_ppht_r16,hold_slack_ns,0.00968
keady_ppht_r16,max_delays_ns,0.666
keady_ppht_r16,period_ns,0.666
keady_ppht_r16,power_mw,231.656
keady_ppht_r16,setup_slack_ns,0.030398
keady_ppht_r16,synth_cells,9204
keady_ppht_r16,timed_endpoints,9942
keady_ppht_r16,wire_length_um,99093
ppht_accum,bench_cycles,39548
ppht_accum,bench_decision_latency,21
ppht_accum,bench_update_cycles,8
ppht_accum,cell_area_um2,4941.82
ppht_accum,core_area_um2,25033.3
ppht_accum,die_area_um2,25863.3
ppht_accum,excepted_endpoints,2
ppht_accum,exceptions,3
ppht_accum,hold_slack_ns,0.009415
ppht_accum,period_ns,0.666
ppht_accum,power_mw,45.4451
ppht_accum,setup_slack_ns,0.020645
ppht_accum,synth_cells,28193
ppht_accum,timed_endpoints,22604
ppht_accum,wire_length_um,178779
ppht_walker,bench_cycles,39548
ppht_walker,bench_decision_latency,21
ppht_walker,bench_update_cycles,8
ppht_walker,cell_area_um2,1792.92
ppht_walker,core_area_um2,26503.7
ppht_walker,die_area_um2,30272
ppht_walker,excepted_endpoints,0
ppht_walker,exceptions,2
ppht_walker,hold_slack_ns,0.011854
ppht_walker,period_ns,0.666
ppht_walker,power_mw,37.3312
ppht_walker,setup_slack_ns,0.025817
ppht_walker,synth_cells,8683
ppht_walker,timed_endpoints,12284
ppht_walker,wire_length_um,285533
