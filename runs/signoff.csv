name,figure,value
icc_bank,bench_hit_latency_cycles,8
icc_bank,bench_same_node_bubbles,0
icc_bank,bench_throughput_pct,100
icc_bank,cell_area_um2,4342.38
icc_bank,core_area_um2,18842.5
icc_bank,die_area_um2,19440.2
icc_bank,excepted_endpoints,8
icc_bank,exceptions,4
icc_bank,hold_slack_ns,0.009493
icc_bank,max_delays_ns,11.25
icc_bank,period_ns,1.25
icc_bank,power_mw,29.0119
icc_bank,setup_slack_ns,0.11353
icc_bank,synth_cells,23007
icc_bank,timed_endpoints,27488
icc_bank,wire_length_um,257904
icc_top,bench_hit_latency_cycles,8
icc_top,bench_same_node_bubbles,0
icc_top,bench_throughput_pct,100
icc_top,cell_area_um2,4063.49
icc_top,core_area_um2,197296
icc_top,die_area_um2,199372
icc_top,excepted_endpoints,484
icc_top,exceptions,11
icc_top,hold_slack_ns,0.010812
icc_top,max_delays_ns,11.25
icc_top,period_ns,1.25
icc_top,power_mw,236.223
icc_top,setup_slack_ns,0.032076
icc_top,synth_cells,16512
icc_top,timed_endpoints,25096
icc_top,wire_length_um,395662
