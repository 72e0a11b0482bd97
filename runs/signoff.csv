name,figure,value
tsn_bank,bench_inorder_beat_rate_pct,100
tsn_bank,bench_inorder_latency_cycles,11
tsn_bank,bench_min_segment_rate_pct,100
tsn_bank,bench_overlap_four_banks_beat_rate_pct,100
tsn_bank,bench_overlap_four_banks_idle_beyond_rule_cycles,0
tsn_bank,bench_overlap_four_banks_input_beat_rate_pct,99.11
tsn_bank,bench_overlap_four_banks_input_idle_beyond_rule_cycles,0
tsn_bank,bench_overlap_stream_aligned_beat_rate_pct,100
tsn_bank,bench_overlap_stream_aligned_idle_beyond_rule_cycles,0
tsn_bank,bench_overlap_stream_beat_rate_pct,93.53
tsn_bank,bench_overlap_stream_idle_beyond_rule_cycles,0
tsn_bank,bench_release_chain_aligned_beat_rate_pct,100
tsn_bank,bench_release_chain_aligned_idle_beyond_rule_cycles,0
tsn_bank,bench_release_chain_beat_rate_pct,99.59
tsn_bank,bench_release_chain_idle_beyond_rule_cycles,0
tsn_bank,cell_area_um2,7343.07
tsn_bank,core_area_um2,25987.4
tsn_bank,die_area_um2,26690.1
tsn_bank,excepted_endpoints,0
tsn_bank,exceptions,2
tsn_bank,hold_slack_ns,0.007839
tsn_bank,period_ns,1.1198
tsn_bank,power_mw,44.7361
tsn_bank,setup_slack_ns,0.008563
tsn_bank,synth_cells,49435
tsn_bank,timed_endpoints,28582
tsn_bank,wire_length_um,436221
tsn_bank-eco,bench_inorder_beat_rate_pct,100
tsn_bank-eco,bench_inorder_latency_cycles,11
tsn_bank-eco,bench_min_segment_rate_pct,100
tsn_bank-eco,bench_overlap_four_banks_beat_rate_pct,100
tsn_bank-eco,bench_overlap_four_banks_idle_beyond_rule_cycles,0
tsn_bank-eco,bench_overlap_four_banks_input_beat_rate_pct,99.11
tsn_bank-eco,bench_overlap_four_banks_input_idle_beyond_rule_cycles,0
tsn_bank-eco,bench_overlap_stream_aligned_beat_rate_pct,100
tsn_bank-eco,bench_overlap_stream_aligned_idle_beyond_rule_cycles,0
tsn_bank-eco,bench_overlap_stream_beat_rate_pct,93.53
tsn_bank-eco,bench_overlap_stream_idle_beyond_rule_cycles,0
tsn_bank-eco,bench_release_chain_aligned_beat_rate_pct,100
tsn_bank-eco,bench_release_chain_aligned_idle_beyond_rule_cycles,0
tsn_bank-eco,bench_release_chain_beat_rate_pct,99.59
tsn_bank-eco,bench_release_chain_idle_beyond_rule_cycles,0
tsn_bank-eco,cell_area_um2,7761.71
tsn_bank-eco,core_area_um2,25987.4
tsn_bank-eco,die_area_um2,26690.1
tsn_bank-eco,excepted_endpoints,0
tsn_bank-eco,exceptions,2
tsn_bank-eco,hold_slack_ns,0.009505
tsn_bank-eco,moved_cells_pct,0.462181
tsn_bank-eco,period_ns,1.1198
tsn_bank-eco,power_mw,44.8019
tsn_bank-eco,setup_slack_ns,0.009832
tsn_bank-eco,synth_cells,56255
tsn_bank-eco,timed_endpoints,28582
tsn_bank-eco,wire_length_um,437338
tsn_top,bench_inorder_beat_rate_pct,100
tsn_top,bench_inorder_latency_cycles,11
tsn_top,bench_min_segment_rate_pct,100
tsn_top,bench_overlap_four_banks_beat_rate_pct,100
tsn_top,bench_overlap_four_banks_idle_beyond_rule_cycles,0
tsn_top,bench_overlap_four_banks_input_beat_rate_pct,99.11
tsn_top,bench_overlap_four_banks_input_idle_beyond_rule_cycles,0
tsn_top,bench_overlap_stream_aligned_beat_rate_pct,100
tsn_top,bench_overlap_stream_aligned_idle_beyond_rule_cycles,0
tsn_top,bench_overlap_stream_beat_rate_pct,93.53
tsn_top,bench_overlap_stream_idle_beyond_rule_cycles,0
tsn_top,bench_release_chain_aligned_beat_rate_pct,100
tsn_top,bench_release_chain_aligned_idle_beyond_rule_cycles,0
tsn_top,bench_release_chain_beat_rate_pct,99.59
tsn_top,bench_release_chain_idle_beyond_rule_cycles,0
tsn_top,cell_area_um2,6424.24
tsn_top,core_area_um2,172569
tsn_top,die_area_um2,174664
tsn_top,excepted_endpoints,820
tsn_top,exceptions,8
tsn_top,hold_slack_ns,0.01028
tsn_top,max_delays_ns,1.1198
tsn_top,period_ns,1.1198
tsn_top,power_mw,211.64
tsn_top,setup_slack_ns,0.041844
tsn_top,synth_cells,27620
tsn_top,timed_endpoints,38608
tsn_top,wire_length_um,812309
tsn_top-eco,bench_inorder_beat_rate_pct,100
tsn_top-eco,bench_inorder_latency_cycles,11
tsn_top-eco,bench_min_segment_rate_pct,100
tsn_top-eco,cell_area_um2,6484.22
tsn_top-eco,core_area_um2,172569
tsn_top-eco,die_area_um2,174664
tsn_top-eco,excepted_endpoints,820
tsn_top-eco,exceptions,8
tsn_top-eco,hold_slack_ns,0.006946
tsn_top-eco,max_delays_ns,1.1198
tsn_top-eco,moved_cells_pct,0.115724
tsn_top-eco,period_ns,1.1198
tsn_top-eco,power_mw,211.459
tsn_top-eco,setup_slack_ns,0.015335
tsn_top-eco,synth_cells,41478
tsn_top-eco,timed_endpoints,38030
tsn_top-eco,wire_length_um,829877
