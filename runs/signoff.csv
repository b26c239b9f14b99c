name,figure,value
sldc_enc,bench_bytes_per_kcycle,1000
sldc_enc,bench_cycles,26619
sldc_enc,bench_passthrough_cycles,2
sldc_enc,bench_short1_bytes_per_kcycle,1000
sldc_enc,bench_short2_bytes_per_kcycle,1001
sldc_enc,bench_short3_bytes_per_kcycle,1002
sldc_enc,bench_short65_bytes_per_kcycle,1000
sldc_enc,cell_area_um2,1.03269e+06
sldc_enc,core_area_um2,3.82523e+06
sldc_enc,die_area_um2,3.93882e+06
sldc_enc,excepted_endpoints,2375
sldc_enc,exceptions,12
sldc_enc,hold_slack_ns,0.072564
sldc_enc,max_delays_ns,44.2664
sldc_enc,period_ns,7.142
sldc_enc,power_mw,65.3878
sldc_enc,setup_slack_ns,0.24104
sldc_enc,synth_cells,30509
sldc_enc,timed_endpoints,46017
sldc_enc,wire_length_um,3.75845e+06
sldc_enc_c,bench_bytes_per_kcycle,1000
sldc_enc_c,bench_cycles,26619
sldc_enc_c,bench_passthrough_cycles,2
sldc_enc_c,bench_short1_bytes_per_kcycle,1000
sldc_enc_c,bench_short2_bytes_per_kcycle,1001
sldc_enc_c,bench_short3_bytes_per_kcycle,1002
sldc_enc_c,bench_short65_bytes_per_kcycle,1000
sldc_enc_c,cell_area_um2,1.04001e+06
sldc_enc_c,core_area_um2,3.19099e+06
sldc_enc_c,die_area_um2,3.2908e+06
sldc_enc_c,excepted_endpoints,2374
sldc_enc_c,exceptions,12
sldc_enc_c,hold_slack_ns,0.060563
sldc_enc_c,max_delays_ns,44.2664
sldc_enc_c,period_ns,7.142
sldc_enc_c,power_mw,64.9201
sldc_enc_c,setup_slack_ns,0.415326
sldc_enc_c,synth_cells,30509
sldc_enc_c,timed_endpoints,46016
sldc_enc_c,wire_length_um,3.58703e+06
sldc_enc_c_eco,bench_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_cycles,26619
sldc_enc_c_eco,bench_passthrough_cycles,2
sldc_enc_c_eco,bench_short1_bytes_per_kcycle,1000
sldc_enc_c_eco,bench_short2_bytes_per_kcycle,1001
sldc_enc_c_eco,bench_short3_bytes_per_kcycle,1002
sldc_enc_c_eco,bench_short65_bytes_per_kcycle,1000
sldc_enc_c_eco,cell_area_um2,1.04032e+06
sldc_enc_c_eco,core_area_um2,3.19099e+06
sldc_enc_c_eco,die_area_um2,3.2908e+06
sldc_enc_c_eco,eco_touched_share,0.0015862
sldc_enc_c_eco,excepted_endpoints,2374
sldc_enc_c_eco,exceptions,12
sldc_enc_c_eco,hold_slack_ns,0.06056
sldc_enc_c_eco,max_delays_ns,44.168
sldc_enc_c_eco,period_ns,6.896
sldc_enc_c_eco,power_mw,67.0772
sldc_enc_c_eco,setup_slack_ns,0.459544
sldc_enc_c_eco,synth_cells,30509
sldc_enc_c_eco,timed_endpoints,46016
sldc_enc_c_eco,wire_length_um,3.58708e+06
sldc_enc_drill,hold_slack_ns,0.047842
sldc_enc_drill,period_ns,7.142
sldc_enc_drill,setup_slack_ns,0.314643
sldc_enc_drill,wire_length_um,3.88272e+06
sldc_enc_eco,bench_bytes_per_kcycle,1000
sldc_enc_eco,bench_cycles,26619
sldc_enc_eco,bench_passthrough_cycles,2
sldc_enc_eco,bench_short1_bytes_per_kcycle,1000
sldc_enc_eco,bench_short2_bytes_per_kcycle,1001
sldc_enc_eco,bench_short3_bytes_per_kcycle,1002
sldc_enc_eco,bench_short65_bytes_per_kcycle,1000
sldc_enc_eco,cell_area_um2,1.0327e+06
sldc_enc_eco,core_area_um2,3.82523e+06
sldc_enc_eco,die_area_um2,3.93882e+06
sldc_enc_eco,eco_touched_share,0.000207455
sldc_enc_eco,excepted_endpoints,2375
sldc_enc_eco,exceptions,12
sldc_enc_eco,hold_slack_ns,0.072564
sldc_enc_eco,max_delays_ns,44.168
sldc_enc_eco,period_ns,6.896
sldc_enc_eco,power_mw,67.5335
sldc_enc_eco,setup_slack_ns,0.469772
sldc_enc_eco,synth_cells,30509
sldc_enc_eco,timed_endpoints,46017
sldc_enc_eco,wire_length_um,3.75849e+06
sldc_enc_eco150,bench_bytes_per_kcycle,1000
sldc_enc_eco150,bench_cycles,26619
sldc_enc_eco150,bench_passthrough_cycles,2
sldc_enc_eco150,bench_short1_bytes_per_kcycle,1000
sldc_enc_eco150,bench_short2_bytes_per_kcycle,1001
sldc_enc_eco150,bench_short3_bytes_per_kcycle,1002
sldc_enc_eco150,bench_short65_bytes_per_kcycle,1000
sldc_enc_eco150,cell_area_um2,1.0327e+06
sldc_enc_eco150,core_area_um2,3.82523e+06
sldc_enc_eco150,die_area_um2,3.93882e+06
sldc_enc_eco150,eco_touched_share,0.000207455
sldc_enc_eco150,excepted_endpoints,2375
sldc_enc_eco150,exceptions,12
sldc_enc_eco150,hold_slack_ns,0.072564
sldc_enc_eco150,max_delays_ns,44.076
sldc_enc_eco150,period_ns,6.666
sldc_enc_eco150,power_mw,69.6868
sldc_enc_eco150,setup_slack_ns,0.246771
sldc_enc_eco150,synth_cells,30509
sldc_enc_eco150,timed_endpoints,46017
sldc_enc_eco150,wire_length_um,3.75849e+06
sldc_slot,bench_bytes_per_kcycle,1000
sldc_slot,bench_cycles,26615
sldc_slot,bench_passthrough_cycles,4
sldc_slot,cell_area_um2,42008.8
sldc_slot,core_area_um2,4.61514e+06
sldc_slot,die_area_um2,4.64559e+06
sldc_slot,excepted_endpoints,514
sldc_slot,exceptions,15
sldc_slot,hold_slack_ns,0.051432
sldc_slot,max_delays_ns,57.4324
sldc_slot,period_ns,7.142
sldc_slot,power_mw,69.5259
sldc_slot,setup_slack_ns,0.657036
sldc_slot,synth_cells,656
sldc_slot,timed_endpoints,2627
sldc_slot,wire_length_um,154988
sldc_slot_eco,bench_bytes_per_kcycle,1000
sldc_slot_eco,bench_cycles,26615
sldc_slot_eco,bench_passthrough_cycles,4
sldc_slot_eco,cell_area_um2,43618.2
sldc_slot_eco,core_area_um2,4.61514e+06
sldc_slot_eco,die_area_um2,4.64559e+06
sldc_slot_eco,excepted_endpoints,506
sldc_slot_eco,exceptions,15
sldc_slot_eco,hold_slack_ns,0.06489
sldc_slot_eco,max_delays_ns,57.088
sldc_slot_eco,period_ns,6.896
sldc_slot_eco,power_mw,71.6984
sldc_slot_eco,setup_slack_ns,0.668844
sldc_slot_eco,synth_cells,656
sldc_slot_eco,timed_endpoints,2619
sldc_slot_eco,wire_length_um,157638
