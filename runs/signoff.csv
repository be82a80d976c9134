name,figure,value
pleat_umq,bench_append_interval_128_keys_cycles,3.203
pleat_umq,bench_append_interval_16_keys_cycles,3.08
pleat_umq,bench_append_interval_16_keys_second_context_cycles,2.394
pleat_umq,bench_append_interval_2_keys_source_cycles,3.649
pleat_umq,bench_append_interval_2_keys_tag_cycles,3.565
pleat_umq,bench_append_interval_33_keys_cycles,2.997
pleat_umq,bench_append_interval_33_keys_tag_cycles,3.033
pleat_umq,bench_append_interval_cycles,3.649
pleat_umq,bench_append_interval_new_keys_tag_after_128_keys_cycles,3.305
pleat_umq,bench_append_interval_new_keys_tag_cycles,3.282
pleat_umq,bench_append_interval_one_chain_cycles,3.121
pleat_umq,bench_append_interval_one_key_queued_cycles,3.058
pleat_umq,bench_append_interval_random_keys_900_cycles,3.468
pleat_umq,bench_append_interval_random_keys_cycles,3.291
pleat_umq,bench_append_interval_steady_cycles,3.007
pleat_umq,bench_cycles,178870
pleat_umq,bench_extra_hop_cycles,2
pleat_umq,bench_first_hit_latency_cycles,8
pleat_umq,bench_front_claim_source_latency_cycles,8
pleat_umq,bench_front_claim_tag_latency_cycles,8
pleat_umq,bench_hop_rate_per_bank,1.011
pleat_umq,cell_area_um2,9961.49
pleat_umq,core_area_um2,32159.3
pleat_umq,die_area_um2,33793.9
pleat_umq,excepted_endpoints,1072
pleat_umq,exceptions,7
pleat_umq,hold_slack_ns,0.010981
pleat_umq,max_delays_ns,11.25
pleat_umq,period_ns,1.25
pleat_umq,power_mw,52.7397
pleat_umq,setup_slack_ns,0.054981
pleat_umq,synth_cells,62614
pleat_umq,timed_endpoints,50494
pleat_umq,wire_length_um,737914
pleat_umq_eco,bench_append_interval_128_keys_cycles,3.203
pleat_umq_eco,bench_append_interval_16_keys_cycles,3.08
pleat_umq_eco,bench_append_interval_16_keys_second_context_cycles,2.394
pleat_umq_eco,bench_append_interval_2_keys_source_cycles,3.649
pleat_umq_eco,bench_append_interval_2_keys_tag_cycles,3.565
pleat_umq_eco,bench_append_interval_33_keys_cycles,2.997
pleat_umq_eco,bench_append_interval_33_keys_tag_cycles,3.033
pleat_umq_eco,bench_append_interval_cycles,3.649
pleat_umq_eco,bench_append_interval_new_keys_tag_after_128_keys_cycles,3.305
pleat_umq_eco,bench_append_interval_new_keys_tag_cycles,3.282
pleat_umq_eco,bench_append_interval_one_chain_cycles,3.121
pleat_umq_eco,bench_append_interval_one_key_queued_cycles,3.058
pleat_umq_eco,bench_append_interval_random_keys_900_cycles,3.468
pleat_umq_eco,bench_append_interval_random_keys_cycles,3.291
pleat_umq_eco,bench_append_interval_steady_cycles,3.007
pleat_umq_eco,bench_cycles,178870
pleat_umq_eco,bench_extra_hop_cycles,2
pleat_umq_eco,bench_first_hit_latency_cycles,8
pleat_umq_eco,bench_front_claim_source_latency_cycles,8
pleat_umq_eco,bench_front_claim_tag_latency_cycles,8
pleat_umq_eco,bench_hop_rate_per_bank,1.011
pleat_umq_eco,cell_area_um2,9975.18
pleat_umq_eco,core_area_um2,32159.3
pleat_umq_eco,die_area_um2,33793.9
pleat_umq_eco,eco_changed_share,0.00557937
pleat_umq_eco,excepted_endpoints,1072
pleat_umq_eco,exceptions,7
pleat_umq_eco,hold_slack_ns,0.011041
pleat_umq_eco,max_delays_ns,11.25
pleat_umq_eco,period_ns,1.25
pleat_umq_eco,power_mw,52.7611
pleat_umq_eco,setup_slack_ns,0.014804
pleat_umq_eco,synth_cells,62614
pleat_umq_eco,timed_endpoints,50494
pleat_umq_eco,wire_length_um,740833
