name,figure,value
ppht_accum,bench_cycles,39549
ppht_accum,bench_decision_latency,21
ppht_accum,bench_update_cycles,8
ppht_accum,cell_area_um2,4966.18
ppht_accum,core_area_um2,25033.3
ppht_accum,die_area_um2,25863.3
ppht_accum,excepted_endpoints,2
ppht_accum,exceptions,3
ppht_accum,hold_slack_ns,0.009555
ppht_accum,period_ns,0.714
ppht_accum,power_mw,92.8541
ppht_accum,setup_slack_ns,0.016852
ppht_accum,synth_cells,27973
ppht_accum,timed_endpoints,22572
ppht_accum,wire_length_um,188221
