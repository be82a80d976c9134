name,figure,value
pleat_umq,bench_append_interval_cycles,3.617
pleat_umq,bench_append_interval_one_chain_cycles,3.113
pleat_umq,bench_append_interval_random_keys_cycles,3.617
pleat_umq,bench_append_interval_steady_cycles,3.349
pleat_umq,bench_cycles,43182
pleat_umq,bench_extra_hop_cycles,2
pleat_umq,bench_first_hit_latency_cycles,8
pleat_umq,bench_front_claim_source_latency_cycles,8
pleat_umq,bench_front_claim_tag_latency_cycles,8
pleat_umq,bench_hop_rate_per_bank,1.011
pleat_umq,cell_area_um2,9849.91
pleat_umq,core_area_um2,32159.3
pleat_umq,die_area_um2,33793.9
pleat_umq,excepted_endpoints,1072
pleat_umq,exceptions,7
pleat_umq,hold_slack_ns,0.009605
pleat_umq,max_delays_ns,11.25
pleat_umq,period_ns,1.25
pleat_umq,power_mw,53.49
pleat_umq,setup_slack_ns,0.105479
pleat_umq,synth_cells,62278
pleat_umq,timed_endpoints,51390
pleat_umq,wire_length_um,707510
pleat_umq_eco,bench_append_interval_cycles,3.617
pleat_umq_eco,bench_append_interval_one_chain_cycles,3.113
pleat_umq_eco,bench_append_interval_random_keys_cycles,3.617
pleat_umq_eco,bench_append_interval_steady_cycles,3.349
pleat_umq_eco,bench_cycles,43182
pleat_umq_eco,bench_extra_hop_cycles,2
pleat_umq_eco,bench_first_hit_latency_cycles,8
pleat_umq_eco,bench_front_claim_source_latency_cycles,8
pleat_umq_eco,bench_front_claim_tag_latency_cycles,8
pleat_umq_eco,bench_hop_rate_per_bank,1.011
pleat_umq_eco,cell_area_um2,9857.8
pleat_umq_eco,core_area_um2,32159.3
pleat_umq_eco,die_area_um2,33793.9
pleat_umq_eco,eco_changed_share,0.00469642
pleat_umq_eco,excepted_endpoints,1072
pleat_umq_eco,exceptions,7
pleat_umq_eco,hold_slack_ns,0.010551
pleat_umq_eco,max_delays_ns,11.25
pleat_umq_eco,period_ns,1.25
pleat_umq_eco,power_mw,53.5064
pleat_umq_eco,setup_slack_ns,0.029867
pleat_umq_eco,synth_cells,62278
pleat_umq_eco,timed_endpoints,51390
pleat_umq_eco,wire_length_um,712719
