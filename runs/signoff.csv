name,figure,value
sldc_enc,bench_block_short_bytes_per_kcycle,1000
sldc_enc,bench_bytes_per_kcycle,1000
sldc_enc,bench_cycles,26617
sldc_enc,bench_many_short_bytes_per_kcycle,1000
sldc_enc,bench_many_short_scheme1_bytes_per_kcycle,1000
sldc_enc,bench_ones_after_block_bytes_per_kcycle,1000
sldc_enc,bench_passthrough_cycles,2
sldc_enc,bench_random65_bytes_per_kcycle,1000
sldc_enc,bench_random_lengths_bytes_per_kcycle,1000
sldc_enc,bench_short1_bytes_per_kcycle,1000
sldc_enc,bench_short2_bytes_per_kcycle,1000
sldc_enc,bench_short3_bytes_per_kcycle,1000
sldc_enc,bench_short65_bytes_per_kcycle,1000
sldc_enc,bench_short_mix_bytes_per_kcycle,1000
sldc_enc,bench_short_mix_scheme1_bytes_per_kcycle,1000
sldc_enc,cell_area_um2,1.44396e+06
sldc_enc,core_area_um2,3.82523e+06
sldc_enc,die_area_um2,3.93882e+06
sldc_enc,excepted_endpoints,2581
sldc_enc,exceptions,12
sldc_enc,hold_slack_ns,0.064714
sldc_enc,max_delays_ns,44.2664
sldc_enc,period_ns,7.142
sldc_enc,power_mw,68.3172
sldc_enc,setup_slack_ns,0.239685
sldc_enc,synth_cells,41749
sldc_enc,timed_endpoints,63659
sldc_enc,wire_length_um,5.43432e+06
sldc_enc_c,bench_block_short_bytes_per_kcycle,1000
sldc_enc_c,bench_bytes_per_kcycle,1000
sldc_enc_c,bench_cycles,26617
sldc_enc_c,bench_many_short_bytes_per_kcycle,1000
sldc_enc_c,bench_many_short_scheme1_bytes_per_kcycle,1000
sldc_enc_c,bench_ones_after_block_bytes_per_kcycle,1000
sldc_enc_c,bench_passthrough_cycles,2
sldc_enc_c,bench_random65_bytes_per_kcycle,1000
sldc_enc_c,bench_random_lengths_bytes_per_kcycle,1000
sldc_enc_c,bench_short1_bytes_per_kcycle,1000
sldc_enc_c,bench_short2_bytes_per_kcycle,1000
sldc_enc_c,bench_short3_bytes_per_kcycle,1000
sldc_enc_c,bench_short65_bytes_per_kcycle,1000
sldc_enc_c,bench_short_mix_bytes_per_kcycle,1000
sldc_enc_c,bench_short_mix_scheme1_bytes_per_kcycle,1000
sldc_enc_c,cell_area_um2,1.45138e+06
sldc_enc_c,core_area_um2,3.83666e+06
sldc_enc_c,die_area_um2,3.94001e+06
sldc_enc_c,excepted_endpoints,2588
sldc_enc_c,exceptions,12
sldc_enc_c,hold_slack_ns,0.064629
sldc_enc_c,max_delays_ns,44.2664
sldc_enc_c,period_ns,7.142
sldc_enc_c,power_mw,68.1879
sldc_enc_c,setup_slack_ns,0.415247
sldc_enc_c,synth_cells,41749
sldc_enc_c,timed_endpoints,63666
sldc_enc_c,wire_length_um,5.03534e+06
sldc_enc_c_eco,bench_block_short_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_cycles,26617
sldc_enc_c_eco,bench_many_short_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_many_short_scheme1_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_ones_after_block_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_passthrough_cycles,2
sldc_enc_c_eco,bench_random65_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_random_lengths_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_short1_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_short2_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_short3_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_short65_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_short_mix_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_short_mix_scheme1_bytes_per_kcycle,1000
sldc_enc_c_eco,cell_area_um2,1.4514e+06
sldc_enc_c_eco,core_area_um2,3.83666e+06
sldc_enc_c_eco,die_area_um2,3.94001e+06
sldc_enc_c_eco,eco_touched_share,8.29242e-05
sldc_enc_c_eco,excepted_endpoints,2588
sldc_enc_c_eco,exceptions,12
sldc_enc_c_eco,hold_slack_ns,0.064631
sldc_enc_c_eco,max_delays_ns,44.168
sldc_enc_c_eco,period_ns,6.896
sldc_enc_c_eco,power_mw,70.4366
sldc_enc_c_eco,setup_slack_ns,0.294432
sldc_enc_c_eco,synth_cells,41749
sldc_enc_c_eco,timed_endpoints,63666
sldc_enc_c_eco,wire_length_um,5.03534e+06
sldc_enc_drill,hold_slack_ns,0.047842
sldc_enc_drill,period_ns,7.142
sldc_enc_drill,setup_slack_ns,0.314643
sldc_enc_drill,wire_length_um,3.88272e+06
sldc_enc_eco,bench_block_short_bytes_per_kcycle,1000
sldc_enc_eco,bench_bytes_per_kcycle,1000
sldc_enc_eco,bench_cycles,26617
sldc_enc_eco,bench_many_short_bytes_per_kcycle,1000
sldc_enc_eco,bench_many_short_scheme1_bytes_per_kcycle,1000
sldc_enc_eco,bench_ones_after_block_bytes_per_kcycle,1000
sldc_enc_eco,bench_passthrough_cycles,2
sldc_enc_eco,bench_random65_bytes_per_kcycle,1000
sldc_enc_eco,bench_random_lengths_bytes_per_kcycle,1000
sldc_enc_eco,bench_short1_bytes_per_kcycle,1000
sldc_enc_eco,bench_short2_bytes_per_kcycle,1000
sldc_enc_eco,bench_short3_bytes_per_kcycle,1000
sldc_enc_eco,bench_short65_bytes_per_kcycle,1000
sldc_enc_eco,bench_short_mix_bytes_per_kcycle,1000
sldc_enc_eco,bench_short_mix_scheme1_bytes_per_kcycle,1000
sldc_enc_eco,cell_area_um2,1.44427e+06
sldc_enc_eco,core_area_um2,3.82523e+06
sldc_enc_eco,die_area_um2,3.93882e+06
sldc_enc_eco,eco_touched_share,0.00148107
sldc_enc_eco,excepted_endpoints,2581
sldc_enc_eco,exceptions,12
sldc_enc_eco,hold_slack_ns,0.064713
sldc_enc_eco,max_delays_ns,44.168
sldc_enc_eco,period_ns,6.896
sldc_enc_eco,power_mw,70.5815
sldc_enc_eco,setup_slack_ns,0.447498
sldc_enc_eco,synth_cells,41749
sldc_enc_eco,timed_endpoints,63659
sldc_enc_eco,wire_length_um,5.4346e+06
sldc_enc_eco150,bench_block_short_bytes_per_kcycle,1000
sldc_enc_eco150,bench_bytes_per_kcycle,1000
sldc_enc_eco150,bench_cycles,26617
sldc_enc_eco150,bench_many_short_bytes_per_kcycle,1000
sldc_enc_eco150,bench_many_short_scheme1_bytes_per_kcycle,1000
sldc_enc_eco150,bench_ones_after_block_bytes_per_kcycle,1000
sldc_enc_eco150,bench_passthrough_cycles,2
sldc_enc_eco150,bench_random65_bytes_per_kcycle,1000
sldc_enc_eco150,bench_random_lengths_bytes_per_kcycle,1000
sldc_enc_eco150,bench_short1_bytes_per_kcycle,1000
sldc_enc_eco150,bench_short2_bytes_per_kcycle,1000
sldc_enc_eco150,bench_short3_bytes_per_kcycle,1000
sldc_enc_eco150,bench_short65_bytes_per_kcycle,1000
sldc_enc_eco150,bench_short_mix_bytes_per_kcycle,1000
sldc_enc_eco150,bench_short_mix_scheme1_bytes_per_kcycle,1000
sldc_enc_eco150,cell_area_um2,1.44427e+06
sldc_enc_eco150,core_area_um2,3.82523e+06
sldc_enc_eco150,die_area_um2,3.93882e+06
sldc_enc_eco150,eco_touched_share,0.00148107
sldc_enc_eco150,excepted_endpoints,2581
sldc_enc_eco150,exceptions,12
sldc_enc_eco150,hold_slack_ns,0.064713
sldc_enc_eco150,max_delays_ns,44.076
sldc_enc_eco150,period_ns,6.666
sldc_enc_eco150,power_mw,72.8442
sldc_enc_eco150,setup_slack_ns,0.224498
sldc_enc_eco150,synth_cells,41749
sldc_enc_eco150,timed_endpoints,63659
sldc_enc_eco150,wire_length_um,5.4346e+06
sldc_slot,bench_block_short_bytes_per_kcycle,1000
sldc_slot,bench_bytes_per_kcycle,1000
sldc_slot,bench_cycles,26613
sldc_slot,bench_many_short_bytes_per_kcycle,1000
sldc_slot,bench_ones_after_block_bytes_per_kcycle,1000
sldc_slot,bench_passthrough_cycles,4
sldc_slot,bench_random65_bytes_per_kcycle,1000
sldc_slot,bench_random_lengths_bytes_per_kcycle,1000
sldc_slot,bench_short_mix_bytes_per_kcycle,1000
sldc_slot,cell_area_um2,43665.4
sldc_slot,core_area_um2,4.61514e+06
sldc_slot,die_area_um2,4.64559e+06
sldc_slot,excepted_endpoints,510
sldc_slot,exceptions,15
sldc_slot,hold_slack_ns,0.067704
sldc_slot,max_delays_ns,57.4324
sldc_slot,period_ns,7.142
sldc_slot,power_mw,72.531
sldc_slot,setup_slack_ns,0.534278
sldc_slot,synth_cells,659
sldc_slot,timed_endpoints,2623
sldc_slot,wire_length_um,164255
sldc_slot_eco,bench_block_short_bytes_per_kcycle,1000
sldc_slot_eco,bench_bytes_per_kcycle,1000
sldc_slot_eco,bench_cycles,26613
sldc_slot_eco,bench_many_short_bytes_per_kcycle,1000
sldc_slot_eco,bench_ones_after_block_bytes_per_kcycle,1000
sldc_slot_eco,bench_passthrough_cycles,4
sldc_slot_eco,bench_random65_bytes_per_kcycle,1000
sldc_slot_eco,bench_random_lengths_bytes_per_kcycle,1000
sldc_slot_eco,bench_short_mix_bytes_per_kcycle,1000
sldc_slot_eco,cell_area_um2,42945
sldc_slot_eco,core_area_um2,4.61514e+06
sldc_slot_eco,die_area_um2,4.64559e+06
sldc_slot_eco,excepted_endpoints,514
sldc_slot_eco,exceptions,15
sldc_slot_eco,hold_slack_ns,0.037743
sldc_slot_eco,max_delays_ns,57.088
sldc_slot_eco,period_ns,6.896
sldc_slot_eco,power_mw,74.7728
sldc_slot_eco,setup_slack_ns,0.434982
sldc_slot_eco,synth_cells,659
sldc_slot_eco,timed_endpoints,2627
sldc_slot_eco,wire_length_um,160656
