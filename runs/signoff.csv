name,figure,value
keady_ppht,bench_cycles,39549
keady_ppht,bench_decision_latency,21
keady_ppht,bench_update_cycles,8
keady_ppht,cell_area_um2,1579.74
keady_ppht,core_area_um2,154529
keady_ppht,die_area_um2,154679
keady_ppht,excepted_endpoints,538
keady_ppht,exceptions,32
keady_ppht,hold_slack_ns,0.009449
keady_ppht,max_delays_ns,0.714
keady_ppht,period_ns,0.714
keady_ppht,power_mw,470.923
keady_ppht,setup_slack_ns,0.02629
keady_ppht,synth_cells,9025
keady_ppht,timed_endpoints,9934
keady_ppht,wire_length_um,95026.5
keady_ppht_eco1,bench_cycles,39549
keady_ppht_eco1,bench_decision_latency,21
keady_ppht_eco1,bench_update_cycles,8
keady_ppht_eco1,cell_area_um2,1579.93
keady_ppht_eco1,core_area_um2,154529
keady_ppht_eco1,die_area_um2,154679
keady_ppht_eco1,excepted_endpoints,540
keady_ppht_eco1,exceptions,32
keady_ppht_eco1,hold_slack_ns,0.009454
keady_ppht_eco1,max_delays_ns,0.714
keady_ppht_eco1,period_ns,0.714
keady_ppht_eco1,power_mw,470.923
keady_ppht_eco1,setup_slack_ns,0.027846
keady_ppht_eco1,synth_cells,9151
keady_ppht_eco1,timed_endpoints,9931
keady_ppht_eco1,wire_length_um,95056.1
ppht_accum,bench_cycles,39549
ppht_accum,bench_decision_latency,21
ppht_accum,bench_update_cycles,8
ppht_accum,cell_area_um2,4966.49
ppht_accum,core_area_um2,25033.3
ppht_accum,die_area_um2,25863.3
ppht_accum,excepted_endpoints,2
ppht_accum,exceptions,3
ppht_accum,hold_slack_ns,0.009741
ppht_accum,period_ns,0.714
ppht_accum,power_mw,92.8553
ppht_accum,setup_slack_ns,0.016234
ppht_accum,synth_cells,27973
ppht_accum,timed_endpoints,22572
ppht_accum,wire_length_um,188400
ppht_walker,bench_cycles,39549
ppht_walker,bench_decision_latency,21
ppht_walker,bench_update_cycles,8
ppht_walker,cell_area_um2,1737.28
ppht_walker,core_area_um2,26503.7
ppht_walker,die_area_um2,30272
ppht_walker,excepted_endpoints,0
ppht_walker,exceptions,2
ppht_walker,hold_slack_ns,0.0085
ppht_walker,period_ns,0.714
ppht_walker,power_mw,80.8484
ppht_walker,setup_slack_ns,0.037083
ppht_walker,synth_cells,8505
ppht_walker,timed_endpoints,12260
ppht_walker,wire_length_um,288997
