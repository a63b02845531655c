name,figure,value
btb,bench_cycles,2643
btb,bench_lines_per_kcycle,1000
btb,bench_lookup_latency_cycles,5
btb,cell_area_um2,2953.56
btb,core_area_um2,92856.1
btb,die_area_um2,93546.5
btb,excepted_endpoints,388
btb,exceptions,15
btb,hold_slack_ns,0.012547
btb,max_delays_ns,1.176
btb,period_ns,1.176
btb,power_mw,126.077
btb,setup_slack_ns,0.017244
btb,synth_cells,17686
btb,timed_endpoints,12453
btb,wire_length_um,321932
btb_bank,bench_cycles,2643
btb_bank,bench_lines_per_kcycle,1000
btb_bank,bench_lookup_latency_cycles,5
btb_bank,cell_area_um2,2216.96
btb_bank,core_area_um2,15400
btb_bank,die_area_um2,15495
btb_bank,excepted_endpoints,0
btb_bank,exceptions,5
btb_bank,hold_slack_ns,0.007868
btb_bank,period_ns,1.176
btb_bank,power_mw,27.9144
btb_bank,setup_slack_ns,0.020391
btb_bank,synth_cells,11269
btb_bank,timed_endpoints,13534
btb_bank,wire_length_um,135151
btb_scanner,bench_cycles,2643
btb_scanner,bench_lines_per_kcycle,1000
btb_scanner,bench_lookup_latency_cycles,5
btb_scanner,cell_area_um2,2034.27
btb_scanner,core_area_um2,3666.51
btb_scanner,die_area_um2,4085.53
btb_scanner,excepted_endpoints,0
btb_scanner,exceptions,5
btb_scanner,hold_slack_ns,0.003925
btb_scanner,period_ns,1.176
btb_scanner,power_mw,7.58458
btb_scanner,setup_slack_ns,0.022086
btb_scanner,synth_cells,11658
btb_scanner,timed_endpoints,8840
btb_scanner,wire_length_um,123657
