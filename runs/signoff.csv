name,figure,value
pleat_umq,bench_append_interval_16_keys_cycles,3.213
pleat_umq,bench_append_interval_16_keys_second_context_cycles,2.624
pleat_umq,bench_append_interval_33_keys_cycles,2.822
pleat_umq,bench_append_interval_33_keys_tag_cycles,2.887
pleat_umq,bench_append_interval_cycles,3.646
pleat_umq,bench_append_interval_one_chain_cycles,3.163
pleat_umq,bench_append_interval_one_key_queued_cycles,3
pleat_umq,bench_append_interval_random_keys_900_cycles,3.267
pleat_umq,bench_append_interval_random_keys_cycles,3.646
pleat_umq,bench_append_interval_steady_cycles,2.601
pleat_umq,bench_cycles,107438
pleat_umq,bench_extra_hop_cycles,2
pleat_umq,bench_first_hit_latency_cycles,8
pleat_umq,bench_front_claim_source_latency_cycles,8
pleat_umq,bench_front_claim_tag_latency_cycles,8
pleat_umq,bench_hop_rate_per_bank,1.011
pleat_umq,cell_area_um2,11947.6
pleat_umq,core_area_um2,32159.3
pleat_umq,die_area_um2,33793.9
pleat_umq,excepted_endpoints,1072
pleat_umq,exceptions,7
pleat_umq,hold_slack_ns,0.010233
pleat_umq,max_delays_ns,11.25
pleat_umq,period_ns,1.25
pleat_umq,power_mw,56.6065
pleat_umq,setup_slack_ns,0.098783
pleat_umq,synth_cells,72221
pleat_umq,timed_endpoints,63110
pleat_umq,wire_length_um,816271
pleat_umq_eco,bench_append_interval_16_keys_cycles,3.213
pleat_umq_eco,bench_append_interval_16_keys_second_context_cycles,2.624
pleat_umq_eco,bench_append_interval_33_keys_cycles,2.822
pleat_umq_eco,bench_append_interval_33_keys_tag_cycles,2.887
pleat_umq_eco,bench_append_interval_cycles,3.646
pleat_umq_eco,bench_append_interval_one_chain_cycles,3.163
pleat_umq_eco,bench_append_interval_one_key_queued_cycles,3
pleat_umq_eco,bench_append_interval_random_keys_900_cycles,3.267
pleat_umq_eco,bench_append_interval_random_keys_cycles,3.646
pleat_umq_eco,bench_append_interval_steady_cycles,2.601
pleat_umq_eco,bench_cycles,107438
pleat_umq_eco,bench_extra_hop_cycles,2
pleat_umq_eco,bench_first_hit_latency_cycles,8
pleat_umq_eco,bench_front_claim_source_latency_cycles,8
pleat_umq_eco,bench_front_claim_tag_latency_cycles,8
pleat_umq_eco,bench_hop_rate_per_bank,1.011
pleat_umq_eco,cell_area_um2,11959.8
pleat_umq_eco,core_area_um2,32159.3
pleat_umq_eco,die_area_um2,33793.9
pleat_umq_eco,eco_changed_share,0.00448305
pleat_umq_eco,excepted_endpoints,1072
pleat_umq_eco,exceptions,7
pleat_umq_eco,hold_slack_ns,0.011107
pleat_umq_eco,max_delays_ns,11.25
pleat_umq_eco,period_ns,1.25
pleat_umq_eco,power_mw,56.6244
pleat_umq_eco,setup_slack_ns,0.043012
pleat_umq_eco,synth_cells,72221
pleat_umq_eco,timed_endpoints,63110
pleat_umq_eco,wire_length_um,819187
