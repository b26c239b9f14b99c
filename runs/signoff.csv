name,figure,value
sldc_enc,bench_bytes_per_kcycle,1000
sldc_enc,bench_cycles,26619
sldc_enc,bench_passthrough_cycles,2
sldc_enc,bench_short1_bytes_per_kcycle,1000
sldc_enc,bench_short2_bytes_per_kcycle,1001
sldc_enc,bench_short3_bytes_per_kcycle,1002
sldc_enc,bench_short65_bytes_per_kcycle,1000
sldc_enc,cell_area_um2,1.03389e+06
sldc_enc,core_area_um2,3.82523e+06
sldc_enc,die_area_um2,3.93882e+06
sldc_enc,excepted_endpoints,2364
sldc_enc,exceptions,12
sldc_enc,hold_slack_ns,0.019221
sldc_enc,max_delays_ns,44.2664
sldc_enc,period_ns,7.142
sldc_enc,power_mw,66.8932
sldc_enc,setup_slack_ns,0.117202
sldc_enc,synth_cells,29790
sldc_enc,timed_endpoints,45476
sldc_enc,wire_length_um,3.97842e+06
sldc_enc_eco,bench_bytes_per_kcycle,1000
sldc_enc_eco,bench_cycles,26619
sldc_enc_eco,bench_passthrough_cycles,2
sldc_enc_eco,bench_short1_bytes_per_kcycle,1000
sldc_enc_eco,bench_short2_bytes_per_kcycle,1001
sldc_enc_eco,bench_short3_bytes_per_kcycle,1002
sldc_enc_eco,bench_short65_bytes_per_kcycle,1000
sldc_enc_eco,cell_area_um2,1.03398e+06
sldc_enc_eco,core_area_um2,3.82523e+06
sldc_enc_eco,die_area_um2,3.93882e+06
sldc_enc_eco,eco_touched_share,0.000508236
sldc_enc_eco,excepted_endpoints,2364
sldc_enc_eco,exceptions,12
sldc_enc_eco,hold_slack_ns,0.01817
sldc_enc_eco,max_delays_ns,44.168
sldc_enc_eco,period_ns,6.896
sldc_enc_eco,power_mw,69.1016
sldc_enc_eco,setup_slack_ns,0.039797
sldc_enc_eco,synth_cells,29790
sldc_enc_eco,timed_endpoints,45476
sldc_enc_eco,wire_length_um,3.97817e+06
