name,figure,value
icc_bank,bench_hit_latency_cycles,8
icc_bank,bench_outstanding_misses_per_bank,5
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
icc_bank,power_mw,29.0793
icc_bank,setup_slack_ns,0.11353
icc_bank,synth_cells,23007
icc_bank,timed_endpoints,27488
icc_bank,wire_length_um,257904
icc_bank_11,bench_hit_latency_cycles,8
icc_bank_11,bench_outstanding_misses_per_bank,5
icc_bank_11,bench_same_node_bubbles,0
icc_bank_11,bench_throughput_pct,100
icc_bank_11,cell_area_um2,4370.54
icc_bank_11,core_area_um2,18842.5
icc_bank_11,die_area_um2,19440.2
icc_bank_11,excepted_endpoints,8
icc_bank_11,exceptions,4
icc_bank_11,hold_slack_ns,0.009493
icc_bank_11,max_delays_ns,11.25
icc_bank_11,period_ns,1.25
icc_bank_11,power_mw,29.0795
icc_bank_11,setup_slack_ns,0.113715
icc_bank_11,synth_cells,23007
icc_bank_11,timed_endpoints,27488
icc_bank_11,wire_length_um,258066
icc_bank_900,bench_hit_latency_cycles,8
icc_bank_900,bench_outstanding_misses_per_bank,5
icc_bank_900,bench_same_node_bubbles,0
icc_bank_900,bench_throughput_pct,100
icc_bank_900,cell_area_um2,4382.95
icc_bank_900,core_area_um2,18842.5
icc_bank_900,die_area_um2,19440.2
icc_bank_900,excepted_endpoints,8
icc_bank_900,exceptions,4
icc_bank_900,hold_slack_ns,0.009054
icc_bank_900,max_delays_ns,11.111
icc_bank_900,period_ns,1.111
icc_bank_900,power_mw,32.6026
icc_bank_900,setup_slack_ns,0.098807
icc_bank_900,synth_cells,23206
icc_bank_900,timed_endpoints,27530
icc_bank_900,wire_length_um,268408
icc_top,bench_hit_latency_cycles,8
icc_top,bench_outstanding_misses_per_bank,5
icc_top,bench_same_node_bubbles,0
icc_top,bench_throughput_pct,100
icc_top,cell_area_um2,6304.45
icc_top,core_area_um2,197296
icc_top,die_area_um2,199372
icc_top,excepted_endpoints,484
icc_top,exceptions,11
icc_top,hold_slack_ns,0.009238
icc_top,max_delays_ns,11.25
icc_top,period_ns,1.25
icc_top,power_mw,237.665
icc_top,setup_slack_ns,0.048583
icc_top,synth_cells,25263
icc_top,timed_endpoints,41117
icc_top,wire_length_um,511453
icc_top_11,bench_hit_latency_cycles,8
icc_top_11,bench_outstanding_misses_per_bank,5
icc_top_11,bench_same_node_bubbles,0
icc_top_11,bench_throughput_pct,100
icc_top_11,cell_area_um2,6351.81
icc_top_11,core_area_um2,197296
icc_top_11,die_area_um2,199372
icc_top_11,excepted_endpoints,484
icc_top_11,exceptions,11
icc_top_11,hold_slack_ns,0.009277
icc_top_11,max_delays_ns,11.25
icc_top_11,period_ns,1.25
icc_top_11,power_mw,237.68
icc_top_11,setup_slack_ns,0.046941
icc_top_11,synth_cells,25072
icc_top_11,timed_endpoints,41121
icc_top_11,wire_length_um,525149
icc_top_12,bench_hit_latency_cycles,8
icc_top_12,bench_outstanding_misses_per_bank,5
icc_top_12,bench_same_node_bubbles,0
icc_top_12,bench_throughput_pct,100
icc_top_12,cell_area_um2,6351.81
icc_top_12,core_area_um2,197296
icc_top_12,die_area_um2,199372
icc_top_12,excepted_endpoints,488
icc_top_12,exceptions,11
icc_top_12,hold_slack_ns,0.009277
icc_top_12,max_delays_ns,11.25
icc_top_12,period_ns,1.25
icc_top_12,power_mw,237.685
icc_top_12,setup_slack_ns,0.046963
icc_top_12,synth_cells,25726
icc_top_12,timed_endpoints,41125
icc_top_12,wire_length_um,525801
icc_top_900,bench_hit_latency_cycles,8
icc_top_900,bench_outstanding_misses_per_bank,5
icc_top_900,bench_same_node_bubbles,0
icc_top_900,bench_throughput_pct,100
icc_top_900,cell_area_um2,6600.45
icc_top_900,core_area_um2,197296
icc_top_900,die_area_um2,199372
icc_top_900,excepted_endpoints,492
icc_top_900,exceptions,11
icc_top_900,hold_slack_ns,0.008298
icc_top_900,max_delays_ns,11.111
icc_top_900,period_ns,1.111
icc_top_900,power_mw,267.425
icc_top_900,setup_slack_ns,0.012793
icc_top_900,synth_cells,24659
icc_top_900,timed_endpoints,41041
icc_top_900,wire_length_um,619201
icc_top_final,bench_hit_latency_cycles,8
icc_top_final,bench_outstanding_misses_per_bank,5
icc_top_final,bench_same_node_bubbles,0
icc_top_final,bench_throughput_pct,100
icc_top_final,cell_area_um2,7159.09
icc_top_final,core_area_um2,197296
icc_top_final,die_area_um2,199372
icc_top_final,excepted_endpoints,3556
icc_top_final,exceptions,11
icc_top_final,hold_slack_ns,0.009921
icc_top_final,max_delays_ns,11.25
icc_top_final,period_ns,1.25
icc_top_final,power_mw,238.891
icc_top_final,setup_slack_ns,0.052297
icc_top_final,synth_cells,28358
icc_top_final,timed_endpoints,44221
icc_top_final,wire_length_um,567956
icc_top_final_11,bench_hit_latency_cycles,8
icc_top_final_11,bench_outstanding_misses_per_bank,5
icc_top_final_11,bench_same_node_bubbles,0
icc_top_final_11,bench_throughput_pct,100
icc_top_final_11,cell_area_um2,7209.94
icc_top_final_11,core_area_um2,197296
icc_top_final_11,die_area_um2,199372
icc_top_final_11,excepted_endpoints,3556
icc_top_final_11,exceptions,11
icc_top_final_11,hold_slack_ns,0.009921
icc_top_final_11,max_delays_ns,11.25
icc_top_final_11,period_ns,1.25
icc_top_final_11,power_mw,238.897
icc_top_final_11,setup_slack_ns,0.043876
icc_top_final_11,synth_cells,28378
icc_top_final_11,timed_endpoints,44225
icc_top_final_11,wire_length_um,570553
icc_top_final_12,bench_hit_latency_cycles,8
icc_top_final_12,bench_outstanding_misses_per_bank,5
icc_top_final_12,bench_same_node_bubbles,0
icc_top_final_12,bench_throughput_pct,100
icc_top_final_12,cell_area_um2,7209.94
icc_top_final_12,core_area_um2,197296
icc_top_final_12,die_area_um2,199372
icc_top_final_12,excepted_endpoints,3560
icc_top_final_12,exceptions,11
icc_top_final_12,hold_slack_ns,0.009916
icc_top_final_12,max_delays_ns,11.25
icc_top_final_12,period_ns,1.25
icc_top_final_12,power_mw,238.903
icc_top_final_12,setup_slack_ns,0.044024
icc_top_final_12,synth_cells,28158
icc_top_final_12,timed_endpoints,44229
icc_top_final_12,wire_length_um,571057
icc_top_final_900,bench_hit_latency_cycles,8
icc_top_final_900,bench_outstanding_misses_per_bank,5
icc_top_final_900,bench_same_node_bubbles,0
icc_top_final_900,bench_throughput_pct,100
icc_top_final_900,cell_area_um2,7260.99
icc_top_final_900,core_area_um2,197296
icc_top_final_900,die_area_um2,199372
icc_top_final_900,excepted_endpoints,3564
icc_top_final_900,exceptions,11
icc_top_final_900,hold_slack_ns,0.007139
icc_top_final_900,max_delays_ns,11.111
icc_top_final_900,period_ns,1.111
icc_top_final_900,power_mw,268.597
icc_top_final_900,setup_slack_ns,0.018689
icc_top_final_900,synth_cells,28722
icc_top_final_900,timed_endpoints,44437
icc_top_final_900,wire_length_um,679081
