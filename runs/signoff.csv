name,figure,value
pleat_umq,bench_append_interval_cycles,3.696
pleat_umq,bench_cycles,21982
pleat_umq,bench_extra_hop_cycles,2
pleat_umq,bench_first_hit_latency_cycles,8
pleat_umq,bench_hop_rate_per_bank,1.011
pleat_umq,cell_area_um2,9294.59
pleat_umq,core_area_um2,32159.3
pleat_umq,die_area_um2,33793.9
pleat_umq,excepted_endpoints,1072
pleat_umq,exceptions,7
pleat_umq,hold_slack_ns,0.007345
pleat_umq,max_delays_ns,11.25
pleat_umq,period_ns,1.25
pleat_umq,power_mw,53.6898
pleat_umq,setup_slack_ns,0.047956
pleat_umq,synth_cells,55616
pleat_umq,timed_endpoints,41164
pleat_umq,wire_length_um,642304
