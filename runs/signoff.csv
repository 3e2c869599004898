name,figure,value
hekla_erc,bench_dense_pass_cycles,1264
hekla_erc,bench_matched_edges,1024
hekla_erc,bench_pass_cycles,1024
hekla_erc,cell_area_um2,714502
hekla_erc,core_area_um2,4.04251e+06
hekla_erc,die_area_um2,4.1291e+06
hekla_erc,excepted_endpoints,2338
hekla_erc,exceptions,20
hekla_erc,hold_slack_ns,0.01759
hekla_erc,max_delays_ns,68.695
hekla_erc,period_ns,8.695
hekla_erc,power_mw,60.8175
hekla_erc,setup_slack_ns,1.05237
hekla_erc,synth_cells,34131
hekla_erc,timed_endpoints,28232
hekla_erc,wire_length_um,2.245e+06
hekla_erc-140,bench_dense_pass_cycles,1264
hekla_erc-140,bench_matched_edges,1024
hekla_erc-140,bench_pass_cycles,1024
hekla_erc-140,cell_area_um2,761491
hekla_erc-140,core_area_um2,4.04251e+06
hekla_erc-140,die_area_um2,4.1291e+06
hekla_erc-140,excepted_endpoints,2496
hekla_erc-140,exceptions,20
hekla_erc-140,hold_slack_ns,0.035922
hekla_erc-140,max_delays_ns,67.142
hekla_erc-140,period_ns,7.142
hekla_erc-140,power_mw,77.5566
hekla_erc-140,setup_slack_ns,0.230875
hekla_erc-140,synth_cells,35399
hekla_erc-140,timed_endpoints,29282
hekla_erc-140,wire_length_um,2.33084e+06
hekla_erc-compact,bench_dense_pass_cycles,1264
hekla_erc-compact,bench_matched_edges,1024
hekla_erc-compact,bench_pass_cycles,1024
hekla_erc-compact,cell_area_um2,735042
hekla_erc-compact,core_area_um2,2.45379e+06
hekla_erc-compact,die_area_um2,2.52233e+06
hekla_erc-compact,excepted_endpoints,2500
hekla_erc-compact,exceptions,20
hekla_erc-compact,hold_slack_ns,0.064381
hekla_erc-compact,max_delays_ns,67.142
hekla_erc-compact,period_ns,7.142
hekla_erc-compact,power_mw,65.9199
hekla_erc-compact,setup_slack_ns,0.484714
hekla_erc-compact,synth_cells,30396
hekla_erc-compact,timed_endpoints,30494
hekla_erc-compact,wire_length_um,1.99425e+06
hekla_erc-eco,bench_dense_pass_cycles,1264
hekla_erc-eco,bench_matched_edges,1024
hekla_erc-eco,bench_pass_cycles,1024
hekla_erc-eco,cell_area_um2,742841
hekla_erc-eco,core_area_um2,4.04251e+06
hekla_erc-eco,die_area_um2,4.1291e+06
hekla_erc-eco,excepted_endpoints,2338
hekla_erc-eco,exceptions,20
hekla_erc-eco,hold_slack_ns,0.04598
hekla_erc-eco,max_delays_ns,68.695
hekla_erc-eco,period_ns,8.695
hekla_erc-eco,power_mw,62.1576
hekla_erc-eco,setup_slack_ns,0.685144
hekla_erc-eco,synth_cells,34131
hekla_erc-eco,timed_endpoints,28232
hekla_erc-eco,wire_length_um,2.27371e+06
hekla_erc-low-power,bench_dense_pass_cycles,1264
hekla_erc-low-power,bench_matched_edges,1024
hekla_erc-low-power,bench_pass_cycles,1024
hekla_erc-low-power,cell_area_um2,738147
hekla_erc-low-power,core_area_um2,4.04251e+06
hekla_erc-low-power,die_area_um2,4.1291e+06
hekla_erc-low-power,excepted_endpoints,2500
hekla_erc-low-power,exceptions,20
hekla_erc-low-power,hold_slack_ns,0.049794
hekla_erc-low-power,max_delays_ns,67.142
hekla_erc-low-power,period_ns,7.142
hekla_erc-low-power,power_mw,65.8616
hekla_erc-low-power,setup_slack_ns,0.532239
hekla_erc-low-power,synth_cells,30275
hekla_erc-low-power,timed_endpoints,30494
hekla_erc-low-power,wire_length_um,2.1967e+06
hekla_erc-map-fix,bench_dense_pass_cycles,1264
hekla_erc-map-fix,bench_matched_edges,1024
hekla_erc-map-fix,bench_pass_cycles,1024
hekla_erc-map-fix,cell_area_um2,770915
hekla_erc-map-fix,core_area_um2,4.04251e+06
hekla_erc-map-fix,die_area_um2,4.1291e+06
hekla_erc-map-fix,excepted_endpoints,2500
hekla_erc-map-fix,exceptions,20
hekla_erc-map-fix,hold_slack_ns,0.035923
hekla_erc-map-fix,max_delays_ns,67.142
hekla_erc-map-fix,period_ns,7.142
hekla_erc-map-fix,power_mw,77.5904
hekla_erc-map-fix,setup_slack_ns,0.193771
hekla_erc-map-fix,synth_cells,35571
hekla_erc-map-fix,timed_endpoints,29294
hekla_erc-map-fix,wire_length_um,2.34186e+06
hekla_erc-min-edges,bench_dense_pass_cycles,1264
hekla_erc-min-edges,bench_matched_edges,1024
hekla_erc-min-edges,bench_pass_cycles,1024
hekla_erc-min-edges,cell_area_um2,763861
hekla_erc-min-edges,core_area_um2,4.04251e+06
hekla_erc-min-edges,die_area_um2,4.1291e+06
hekla_erc-min-edges,excepted_endpoints,2496
hekla_erc-min-edges,exceptions,20
hekla_erc-min-edges,hold_slack_ns,0.038627
hekla_erc-min-edges,max_delays_ns,68.695
hekla_erc-min-edges,period_ns,8.695
hekla_erc-min-edges,power_mw,63.6775
hekla_erc-min-edges,setup_slack_ns,0.685152
hekla_erc-min-edges,synth_cells,34964
hekla_erc-min-edges,timed_endpoints,29282
hekla_erc-min-edges,wire_length_um,2.36654e+06
hekla_erc-snapshot-error,bench_dense_pass_cycles,1264
hekla_erc-snapshot-error,bench_matched_edges,1024
hekla_erc-snapshot-error,bench_pass_cycles,1024
hekla_erc-snapshot-error,cell_area_um2,738147
hekla_erc-snapshot-error,core_area_um2,4.04251e+06
hekla_erc-snapshot-error,die_area_um2,4.1291e+06
hekla_erc-snapshot-error,excepted_endpoints,2500
hekla_erc-snapshot-error,exceptions,20
hekla_erc-snapshot-error,hold_slack_ns,0.049796
hekla_erc-snapshot-error,max_delays_ns,67.142
hekla_erc-snapshot-error,period_ns,7.142
hekla_erc-snapshot-error,power_mw,65.8618
hekla_erc-snapshot-error,setup_slack_ns,0.532239
hekla_erc-snapshot-error,synth_cells,30396
hekla_erc-snapshot-error,timed_endpoints,30494
hekla_erc-snapshot-error,wire_length_um,2.19786e+06
hekla_erc-tile128,bench_dense_pass_cycles,2528
hekla_erc-tile128,bench_matched_edges,2048
hekla_erc-tile128,bench_pass_cycles,2048
hekla_erc-tile128,cell_area_um2,745020
hekla_erc-tile128,core_area_um2,3.53693e+06
hekla_erc-tile128,die_area_um2,3.61781e+06
hekla_erc-tile128,excepted_endpoints,2540
hekla_erc-tile128,exceptions,20
hekla_erc-tile128,hold_slack_ns,0.049857
hekla_erc-tile128,max_delays_ns,68.695
hekla_erc-tile128,period_ns,8.695
hekla_erc-tile128,power_mw,56.9302
hekla_erc-tile128,setup_slack_ns,1.18703
hekla_erc-tile128,synth_cells,31421
hekla_erc-tile128,timed_endpoints,31058
hekla_erc-tile128,wire_length_um,2.06021e+06
