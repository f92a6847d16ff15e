name,figure,value
tka,bench_cycles,71638
tka,bench_cycles_per_insert,2
tka,bench_cycles_per_insert_alone,2
tka,bench_cycles_per_insert_fill_in_step,2
tka,bench_cycles_per_insert_five_slots_in_step,2.1038
tka,bench_cycles_per_insert_five_slots_one_leaf,2.1309
tka,bench_cycles_per_insert_one_leaf,2.002
tka,bench_cycles_per_insert_rerank,2
tka,bench_cycles_per_insert_two_leaves,2.002
tka,bench_ingress_cycles_per_beat,1
tka,bench_lanes,32
tka,bench_rerank_cycles_per_survivor,4
tka,bench_rerank_cycles_per_survivor_l100,4
tka,bench_rerank_cycles_per_survivor_l120,4
tka,bench_rerank_cycles_per_survivor_l64,4
tka,cell_area_um2,9266.45
tka,core_area_um2,42919.9
tka,die_area_um2,43861.5
tka,excepted_endpoints,538
tka,exceptions,37
tka,hold_slack_ns,0.011681
tka,max_delays_ns,1
tka,period_ns,1
tka,power_mw,50.4724
tka,rerank_cycles_times_lanes,128
tka,setup_slack_ns,0.002948
tka,synth_cells,46496
tka,timed_endpoints,56090
tka,wire_length_um,530804
tka_eco_a,bench_cycles,19234
tka_eco_a,bench_cycles_per_insert,2
tka_eco_a,bench_cycles_per_insert_alone,2
tka_eco_a,bench_cycles_per_insert_rerank,2
tka_eco_a,bench_ingress_cycles_per_beat,1
tka_eco_a,bench_lanes,32
tka_eco_a,bench_rerank_cycles_per_survivor,4
tka_eco_a,bench_rerank_cycles_per_survivor_l100,4
tka_eco_a,bench_rerank_cycles_per_survivor_l120,4
tka_eco_a,bench_rerank_cycles_per_survivor_l64,4
tka_eco_a,cell_area_um2,9327.61
tka_eco_a,core_area_um2,42919.9
tka_eco_a,die_area_um2,43861.5
tka_eco_a,excepted_endpoints,538
tka_eco_a,exceptions,37
tka_eco_a,hold_slack_ns,0.011505
tka_eco_a,max_delays_ns,1
tka_eco_a,period_ns,1
tka_eco_a,power_mw,52.0257
tka_eco_a,rerank_cycles_times_lanes,128
tka_eco_a,setup_slack_ns,0.012193
tka_eco_a,synth_cells,45978
tka_eco_a,timed_endpoints,53574
tka_eco_a,wire_length_um,528851
tka_spare_trial,bench_cycles,71638
tka_spare_trial,bench_cycles_per_insert,2
tka_spare_trial,bench_cycles_per_insert_alone,2
tka_spare_trial,bench_cycles_per_insert_fill_in_step,2
tka_spare_trial,bench_cycles_per_insert_five_slots_in_step,2.1038
tka_spare_trial,bench_cycles_per_insert_five_slots_one_leaf,2.1309
tka_spare_trial,bench_cycles_per_insert_one_leaf,2.002
tka_spare_trial,bench_cycles_per_insert_rerank,2
tka_spare_trial,bench_cycles_per_insert_two_leaves,2.002
tka_spare_trial,bench_ingress_cycles_per_beat,1
tka_spare_trial,bench_lanes,32
tka_spare_trial,bench_rerank_cycles_per_survivor,4
tka_spare_trial,bench_rerank_cycles_per_survivor_l100,4
tka_spare_trial,bench_rerank_cycles_per_survivor_l120,4
tka_spare_trial,bench_rerank_cycles_per_survivor_l64,4
tka_spare_trial,cell_area_um2,9266.45
tka_spare_trial,core_area_um2,42919.9
tka_spare_trial,die_area_um2,43861.5
tka_spare_trial,excepted_endpoints,538
tka_spare_trial,exceptions,37
tka_spare_trial,hold_slack_ns,0.011681
tka_spare_trial,max_delays_ns,1
tka_spare_trial,period_ns,1
tka_spare_trial,power_mw,50.4726
tka_spare_trial,rerank_cycles_times_lanes,128
tka_spare_trial,setup_slack_ns,0.002948
tka_spare_trial,synth_cells,46496
tka_spare_trial,timed_endpoints,56090
tka_spare_trial,wire_length_um,530829
