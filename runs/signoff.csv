name,figure,value
sldc_enc,bench_block_short_bytes_per_kcycle,1000
sldc_enc,bench_bytes_per_kcycle,1000
sldc_enc,bench_cycles,26619
sldc_enc,bench_many_short_bytes_per_kcycle,1000
sldc_enc,bench_passthrough_cycles,2
sldc_enc,bench_random65_bytes_per_kcycle,1000
sldc_enc,bench_random_lengths_bytes_per_kcycle,1000
sldc_enc,bench_short1_bytes_per_kcycle,1000
sldc_enc,bench_short2_bytes_per_kcycle,1000
sldc_enc,bench_short3_bytes_per_kcycle,1000
sldc_enc,bench_short65_bytes_per_kcycle,1000
sldc_enc,bench_short_mix_bytes_per_kcycle,1000
sldc_enc,cell_area_um2,1.42329e+06
sldc_enc,core_area_um2,3.82523e+06
sldc_enc,die_area_um2,3.93882e+06
sldc_enc,excepted_endpoints,2563
sldc_enc,exceptions,12
sldc_enc,hold_slack_ns,0.055251
sldc_enc,max_delays_ns,44.2664
sldc_enc,period_ns,7.142
sldc_enc,power_mw,69.4996
sldc_enc,setup_slack_ns,0.408867
sldc_enc,synth_cells,39976
sldc_enc,timed_endpoints,63493
sldc_enc,wire_length_um,5.28953e+06
sldc_enc_c,bench_block_short_bytes_per_kcycle,1000
sldc_enc_c,bench_bytes_per_kcycle,1000
sldc_enc_c,bench_cycles,26619
sldc_enc_c,bench_many_short_bytes_per_kcycle,1000
sldc_enc_c,bench_passthrough_cycles,2
sldc_enc_c,bench_random65_bytes_per_kcycle,1000
sldc_enc_c,bench_random_lengths_bytes_per_kcycle,1000
sldc_enc_c,bench_short1_bytes_per_kcycle,1000
sldc_enc_c,bench_short2_bytes_per_kcycle,1000
sldc_enc_c,bench_short3_bytes_per_kcycle,1000
sldc_enc_c,bench_short65_bytes_per_kcycle,1000
sldc_enc_c,bench_short_mix_bytes_per_kcycle,1000
sldc_enc_c,cell_area_um2,1.42712e+06
sldc_enc_c,core_area_um2,3.80335e+06
sldc_enc_c,die_area_um2,3.9053e+06
sldc_enc_c,excepted_endpoints,2584
sldc_enc_c,exceptions,12
sldc_enc_c,hold_slack_ns,0.083973
sldc_enc_c,max_delays_ns,44.2664
sldc_enc_c,period_ns,7.142
sldc_enc_c,power_mw,68.9957
sldc_enc_c,setup_slack_ns,0.326571
sldc_enc_c,synth_cells,39976
sldc_enc_c,timed_endpoints,63514
sldc_enc_c,wire_length_um,5.0615e+06
sldc_enc_c_eco,bench_block_short_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_cycles,26619
sldc_enc_c_eco,bench_many_short_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_passthrough_cycles,2
sldc_enc_c_eco,bench_random65_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_random_lengths_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_short1_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_short2_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_short3_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_short65_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_short_mix_bytes_per_kcycle,1000
sldc_enc_c_eco,cell_area_um2,1.42714e+06
sldc_enc_c_eco,core_area_um2,3.80335e+06
sldc_enc_c_eco,die_area_um2,3.9053e+06
sldc_enc_c_eco,eco_touched_share,8.55227e-05
sldc_enc_c_eco,excepted_endpoints,2584
sldc_enc_c_eco,exceptions,12
sldc_enc_c_eco,hold_slack_ns,0.083973
sldc_enc_c_eco,max_delays_ns,44.168
sldc_enc_c_eco,period_ns,6.896
sldc_enc_c_eco,power_mw,71.2778
sldc_enc_c_eco,setup_slack_ns,0.186093
sldc_enc_c_eco,synth_cells,39976
sldc_enc_c_eco,timed_endpoints,63514
sldc_enc_c_eco,wire_length_um,5.06157e+06
sldc_enc_drill,hold_slack_ns,0.047842
sldc_enc_drill,period_ns,7.142
sldc_enc_drill,setup_slack_ns,0.314643
sldc_enc_drill,wire_length_um,3.88272e+06
sldc_enc_eco,bench_block_short_bytes_per_kcycle,1000
sldc_enc_eco,bench_bytes_per_kcycle,1000
sldc_enc_eco,bench_cycles,26619
sldc_enc_eco,bench_many_short_bytes_per_kcycle,1000
sldc_enc_eco,bench_passthrough_cycles,2
sldc_enc_eco,bench_random65_bytes_per_kcycle,1000
sldc_enc_eco,bench_random_lengths_bytes_per_kcycle,1000
sldc_enc_eco,bench_short1_bytes_per_kcycle,1000
sldc_enc_eco,bench_short2_bytes_per_kcycle,1000
sldc_enc_eco,bench_short3_bytes_per_kcycle,1000
sldc_enc_eco,bench_short65_bytes_per_kcycle,1000
sldc_enc_eco,bench_short_mix_bytes_per_kcycle,1000
sldc_enc_eco,cell_area_um2,1.42364e+06
sldc_enc_eco,core_area_um2,3.82523e+06
sldc_enc_eco,die_area_um2,3.93882e+06
sldc_enc_eco,eco_touched_share,0.00185658
sldc_enc_eco,excepted_endpoints,2563
sldc_enc_eco,exceptions,12
sldc_enc_eco,hold_slack_ns,0.055259
sldc_enc_eco,max_delays_ns,44.168
sldc_enc_eco,period_ns,6.896
sldc_enc_eco,power_mw,71.811
sldc_enc_eco,setup_slack_ns,0.27372
sldc_enc_eco,synth_cells,39976
sldc_enc_eco,timed_endpoints,63493
sldc_enc_eco,wire_length_um,5.28954e+06
sldc_enc_eco150,bench_block_short_bytes_per_kcycle,1000
sldc_enc_eco150,bench_bytes_per_kcycle,1000
sldc_enc_eco150,bench_cycles,26619
sldc_enc_eco150,bench_many_short_bytes_per_kcycle,1000
sldc_enc_eco150,bench_passthrough_cycles,2
sldc_enc_eco150,bench_random65_bytes_per_kcycle,1000
sldc_enc_eco150,bench_random_lengths_bytes_per_kcycle,1000
sldc_enc_eco150,bench_short1_bytes_per_kcycle,1000
sldc_enc_eco150,bench_short2_bytes_per_kcycle,1000
sldc_enc_eco150,bench_short3_bytes_per_kcycle,1000
sldc_enc_eco150,bench_short65_bytes_per_kcycle,1000
sldc_enc_eco150,bench_short_mix_bytes_per_kcycle,1000
sldc_enc_eco150,cell_area_um2,1.42364e+06
sldc_enc_eco150,core_area_um2,3.82523e+06
sldc_enc_eco150,die_area_um2,3.93882e+06
sldc_enc_eco150,eco_touched_share,0.00185658
sldc_enc_eco150,excepted_endpoints,2563
sldc_enc_eco150,exceptions,12
sldc_enc_eco150,hold_slack_ns,0.055259
sldc_enc_eco150,max_delays_ns,44.076
sldc_enc_eco150,period_ns,6.666
sldc_enc_eco150,power_mw,74.1142
sldc_enc_eco150,setup_slack_ns,0.050719
sldc_enc_eco150,synth_cells,39976
sldc_enc_eco150,timed_endpoints,63493
sldc_enc_eco150,wire_length_um,5.28954e+06
sldc_slot,bench_block_short_bytes_per_kcycle,1000
sldc_slot,bench_bytes_per_kcycle,1000
sldc_slot,bench_cycles,26615
sldc_slot,bench_passthrough_cycles,4
sldc_slot,bench_random65_bytes_per_kcycle,1000
sldc_slot,bench_random_lengths_bytes_per_kcycle,1000
sldc_slot,cell_area_um2,44019.2
sldc_slot,core_area_um2,4.61514e+06
sldc_slot,die_area_um2,4.64559e+06
sldc_slot,excepted_endpoints,543
sldc_slot,exceptions,15
sldc_slot,hold_slack_ns,0.050804
sldc_slot,max_delays_ns,57.4324
sldc_slot,period_ns,7.142
sldc_slot,power_mw,73.6911
sldc_slot,setup_slack_ns,0.797323
sldc_slot,synth_cells,656
sldc_slot,timed_endpoints,2656
sldc_slot,wire_length_um,171794
sldc_slot_eco,bench_block_short_bytes_per_kcycle,1000
sldc_slot_eco,bench_bytes_per_kcycle,1000
sldc_slot_eco,bench_cycles,26615
sldc_slot_eco,bench_passthrough_cycles,4
sldc_slot_eco,bench_random65_bytes_per_kcycle,1000
sldc_slot_eco,bench_random_lengths_bytes_per_kcycle,1000
sldc_slot_eco,cell_area_um2,42473.3
sldc_slot_eco,core_area_um2,4.61514e+06
sldc_slot_eco,die_area_um2,4.64559e+06
sldc_slot_eco,excepted_endpoints,518
sldc_slot_eco,exceptions,15
sldc_slot_eco,hold_slack_ns,0.039703
sldc_slot_eco,max_delays_ns,57.088
sldc_slot_eco,period_ns,6.896
sldc_slot_eco,power_mw,75.9064
sldc_slot_eco,setup_slack_ns,0.742132
sldc_slot_eco,synth_cells,656
sldc_slot_eco,timed_endpoints,2631
sldc_slot_eco,wire_length_um,163727
