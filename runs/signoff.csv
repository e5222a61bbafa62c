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
