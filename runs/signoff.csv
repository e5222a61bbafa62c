name,figure,value
tl1_bank,bench_hit_latency_cycles,5
tl1_bank,bench_split_hit_chunks_per_cycle,4
tl1_bank,cell_area_um2,4200.73
tl1_bank,core_area_um2,18704.8
tl1_bank,die_area_um2,19317.6
tl1_bank,excepted_endpoints,0
tl1_bank,exceptions,2
tl1_bank,hold_slack_ns,0.006327
tl1_bank,period_ns,1.04167
tl1_bank,power_mw,53.4095
tl1_bank,setup_slack_ns,0.115441
tl1_bank,synth_cells,20871
tl1_bank,timed_endpoints,22150
tl1_bank,wire_length_um,282054
tl1_bank_1050,bench_hit_latency_cycles,5
tl1_bank_1050,bench_split_hit_chunks_per_cycle,4
tl1_bank_1050,cell_area_um2,4200.73
tl1_bank_1050,core_area_um2,18704.8
tl1_bank_1050,die_area_um2,19317.6
tl1_bank_1050,excepted_endpoints,0
tl1_bank_1050,exceptions,2
tl1_bank_1050,hold_slack_ns,0.006327
tl1_bank_1050,period_ns,0.95238
tl1_bank_1050,power_mw,57.1016
tl1_bank_1050,setup_slack_ns,0.032037
tl1_bank_1050,synth_cells,26172
tl1_bank_1050,timed_endpoints,22150
tl1_bank_1050,wire_length_um,282054
tl1_bank_eco,bench_hit_latency_cycles,5
tl1_bank_eco,bench_split_hit_chunks_per_cycle,4
tl1_bank_eco,cell_area_um2,4200.73
tl1_bank_eco,core_area_um2,18704.8
tl1_bank_eco,die_area_um2,19317.6
tl1_bank_eco,excepted_endpoints,0
tl1_bank_eco,exceptions,2
tl1_bank_eco,hold_slack_ns,0.006327
tl1_bank_eco,period_ns,1
tl1_bank_eco,power_mw,54.4204
tl1_bank_eco,setup_slack_ns,0.078238
tl1_bank_eco,synth_cells,26172
tl1_bank_eco,timed_endpoints,22150
tl1_bank_eco,wire_length_um,282054
tl1_top,bench_hit_latency_cycles,5
tl1_top,bench_split_hit_chunks_per_cycle,4
tl1_top,cell_area_um2,2127.28
tl1_top,core_area_um2,107093
tl1_top,die_area_um2,114737
tl1_top,excepted_endpoints,5066
tl1_top,exceptions,17
tl1_top,hold_slack_ns,0.004137
tl1_top,max_delays_ns,11.0417
tl1_top,period_ns,1.04167
tl1_top,power_mw,241.251
tl1_top,setup_slack_ns,0.048677
tl1_top,synth_cells,9217
tl1_top,timed_endpoints,16852
tl1_top,wire_length_um,504107
tl1_top_1050,bench_hit_latency_cycles,5
tl1_top_1050,bench_split_hit_chunks_per_cycle,4
tl1_top_1050,cell_area_um2,2127.32
tl1_top_1050,core_area_um2,107093
tl1_top_1050,die_area_um2,114737
tl1_top_1050,excepted_endpoints,5066
tl1_top_1050,exceptions,17
tl1_top_1050,hold_slack_ns,0.004137
tl1_top_1050,max_delays_ns,10.9524
tl1_top_1050,period_ns,0.95238
tl1_top_1050,power_mw,257.946
tl1_top_1050,setup_slack_ns,0.017523
tl1_top_1050,synth_cells,17550
tl1_top_1050,timed_endpoints,16852
tl1_top_1050,wire_length_um,504109
tl1_top_eco,bench_hit_latency_cycles,5
tl1_top_eco,bench_split_hit_chunks_per_cycle,4
tl1_top_eco,cell_area_um2,2127.28
tl1_top_eco,core_area_um2,107093
tl1_top_eco,die_area_um2,114737
tl1_top_eco,excepted_endpoints,5066
tl1_top_eco,exceptions,17
tl1_top_eco,hold_slack_ns,0.004137
tl1_top_eco,max_delays_ns,11
tl1_top_eco,period_ns,1
tl1_top_eco,power_mw,245.885
tl1_top_eco,setup_slack_ns,0.031178
tl1_top_eco,synth_cells,17550
tl1_top_eco,timed_endpoints,16852
tl1_top_eco,wire_length_um,504107
tl1_top_metal_fix,bench_hit_latency_cycles,5
tl1_top_metal_fix,bench_selftest_targets_flagged,8
tl1_top_metal_fix,bench_split_hit_chunks_per_cycle,4
tl1_top_metal_fix,bench_window_divergences_flagged,8
tl1_top_metal_fix,cell_area_um2,2201.52
tl1_top_metal_fix,core_area_um2,107093
tl1_top_metal_fix,die_area_um2,114737
tl1_top_metal_fix,excepted_endpoints,5240
tl1_top_metal_fix,exceptions,17
tl1_top_metal_fix,hold_slack_ns,0.003661
tl1_top_metal_fix,max_delays_ns,10.9524
tl1_top_metal_fix,period_ns,0.95238
tl1_top_metal_fix,power_mw,258.08
tl1_top_metal_fix,setup_slack_ns,0.003332
tl1_top_metal_fix,synth_cells,9597
tl1_top_metal_fix,timed_endpoints,17126
tl1_top_metal_fix,wire_length_um,513569
tl1_top_selftest,bench_hit_latency_cycles,5
tl1_top_selftest,bench_selftest_targets_flagged,8
tl1_top_selftest,bench_split_hit_chunks_per_cycle,4
tl1_top_selftest,cell_area_um2,2201.52
tl1_top_selftest,core_area_um2,107093
tl1_top_selftest,die_area_um2,114737
tl1_top_selftest,excepted_endpoints,5238
tl1_top_selftest,exceptions,17
tl1_top_selftest,hold_slack_ns,0.003626
tl1_top_selftest,max_delays_ns,10.9524
tl1_top_selftest,period_ns,0.95238
tl1_top_selftest,power_mw,258.077
tl1_top_selftest,setup_slack_ns,0.003278
tl1_top_selftest,synth_cells,9604
tl1_top_selftest,timed_endpoints,17124
tl1_top_selftest,wire_length_um,513109
