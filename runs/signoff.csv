name,figure,value
dtu_enc,bench_first_tone_cycles,2
dtu_enc,bench_symbol_cycles,2049
dtu_enc,bench_underruns,0
dtu_enc,cell_area_um2,616419
dtu_enc,core_area_um2,3.79019e+06
dtu_enc,die_area_um2,3.87523e+06
dtu_enc,excepted_endpoints,490
dtu_enc,exceptions,9
dtu_enc,hold_slack_ns,0.065744
dtu_enc,max_delays_ns,8.695
dtu_enc,period_ns,8.695
dtu_enc,power_mw,30.8774
dtu_enc,setup_slack_ns,1.07096
dtu_enc,synth_cells,29052
dtu_enc,timed_endpoints,24973
dtu_enc,wire_length_um,2.39821e+06
dtu_enc4,bench_first_tone_cycles,2
dtu_enc4,bench_symbol_cycles,2049
dtu_enc4,bench_underruns,0
dtu_enc4,cell_area_um2,814285
dtu_enc4,core_area_um2,5.07127e+06
dtu_enc4,die_area_um2,5.16956e+06
dtu_enc4,excepted_endpoints,498
dtu_enc4,exceptions,9
dtu_enc4,hold_slack_ns,0.066926
dtu_enc4,max_delays_ns,8.695
dtu_enc4,period_ns,8.695
dtu_enc4,power_mw,41.2356
dtu_enc4,setup_slack_ns,1.43165
dtu_enc4,synth_cells,38584
dtu_enc4,timed_endpoints,32962
dtu_enc4,wire_length_um,3.29129e+06
dtu_enc4_a1,bench_first_tone_cycles,2
dtu_enc4_a1,bench_symbol_cycles,2049
dtu_enc4_a1,bench_underruns,0
dtu_enc4_a1,cell_area_um2,805086
dtu_enc4_a1,core_area_um2,5.07127e+06
dtu_enc4_a1,die_area_um2,5.16956e+06
dtu_enc4_a1,excepted_endpoints,498
dtu_enc4_a1,exceptions,9
dtu_enc4_a1,hold_slack_ns,0.044357
dtu_enc4_a1,max_delays_ns,8.695
dtu_enc4_a1,period_ns,8.695
dtu_enc4_a1,power_mw,40.9964
dtu_enc4_a1,setup_slack_ns,1.43076
dtu_enc4_a1,synth_cells,37835
dtu_enc4_a1,timed_endpoints,32642
dtu_enc4_a1,wire_length_um,3.35759e+06
dtu_enc4_a2,bench_first_tone_cycles,2
dtu_enc4_a2,bench_symbol_cycles,2049
dtu_enc4_a2,bench_underruns,0
dtu_enc4_a2,cell_area_um2,805086
dtu_enc4_a2,core_area_um2,5.07127e+06
dtu_enc4_a2,die_area_um2,5.16956e+06
dtu_enc4_a2,excepted_endpoints,498
dtu_enc4_a2,exceptions,9
dtu_enc4_a2,hold_slack_ns,0.044146
dtu_enc4_a2,max_delays_ns,8.695
dtu_enc4_a2,period_ns,8.695
dtu_enc4_a2,power_mw,40.9221
dtu_enc4_a2,setup_slack_ns,1.43076
dtu_enc4_a2,synth_cells,37129
dtu_enc4_a2,timed_endpoints,32644
dtu_enc4_a2,wire_length_um,3.35806e+06
dtu_enc4_a3,bench_first_tone_cycles,2
dtu_enc4_a3,bench_symbol_cycles,2049
dtu_enc4_a3,bench_underruns,0
dtu_enc4_a3,cell_area_um2,805086
dtu_enc4_a3,core_area_um2,5.07127e+06
dtu_enc4_a3,die_area_um2,5.16956e+06
dtu_enc4_a3,excepted_endpoints,498
dtu_enc4_a3,exceptions,9
dtu_enc4_a3,hold_slack_ns,0.044145
dtu_enc4_a3,max_delays_ns,8.695
dtu_enc4_a3,period_ns,8.695
dtu_enc4_a3,power_mw,40.9966
dtu_enc4_a3,setup_slack_ns,1.43076
dtu_enc4_a3,synth_cells,36910
dtu_enc4_a3,timed_endpoints,32644
dtu_enc4_a3,wire_length_um,3.35841e+06
dtu_enc4_c0,bench_first_tone_cycles,2
dtu_enc4_c0,bench_symbol_cycles,2049
dtu_enc4_c0,bench_underruns,0
dtu_enc4_c0,cell_area_um2,763512
dtu_enc4_c0,core_area_um2,4.97539e+06
dtu_enc4_c0,die_area_um2,5.07276e+06
dtu_enc4_c0,excepted_endpoints,498
dtu_enc4_c0,exceptions,11
dtu_enc4_c0,hold_slack_ns,0.040817
dtu_enc4_c0,max_delays_ns,8.695
dtu_enc4_c0,period_ns,8.695
dtu_enc4_c0,power_mw,23.9229
dtu_enc4_c0,setup_slack_ns,0.880448
dtu_enc4_c0,synth_cells,32799
dtu_enc4_c0,timed_endpoints,33174
dtu_enc4_c0,wire_length_um,3.11291e+06
dtu_enc4_c1,bench_first_tone_cycles,2
dtu_enc4_c1,bench_symbol_cycles,2049
dtu_enc4_c1,bench_underruns,0
dtu_enc4_c1,cell_area_um2,763512
dtu_enc4_c1,core_area_um2,4.97539e+06
dtu_enc4_c1,die_area_um2,5.07276e+06
dtu_enc4_c1,excepted_endpoints,498
dtu_enc4_c1,exceptions,11
dtu_enc4_c1,hold_slack_ns,0.040817
dtu_enc4_c1,max_delays_ns,8.695
dtu_enc4_c1,period_ns,8.695
dtu_enc4_c1,power_mw,23.9926
dtu_enc4_c1,setup_slack_ns,0.880448
dtu_enc4_c1,synth_cells,32894
dtu_enc4_c1,timed_endpoints,33174
dtu_enc4_c1,wire_length_um,3.11308e+06
dtu_enc4_d0,bench_first_tone_cycles,2
dtu_enc4_d0,bench_symbol_cycles,2049
dtu_enc4_d0,bench_underruns,0
dtu_enc4_d0,cell_area_um2,774150
dtu_enc4_d0,core_area_um2,4.97946e+06
dtu_enc4_d0,die_area_um2,5.07686e+06
dtu_enc4_d0,excepted_endpoints,498
dtu_enc4_d0,exceptions,11
dtu_enc4_d0,hold_slack_ns,0.051984
dtu_enc4_d0,max_delays_ns,7.142
dtu_enc4_d0,period_ns,7.142
dtu_enc4_d0,power_mw,28.4366
dtu_enc4_d0,setup_slack_ns,0.473117
dtu_enc4_d0,synth_cells,33862
dtu_enc4_d0,timed_endpoints,33168
dtu_enc4_d0,wire_length_um,3.14723e+06
dtu_enc4_d1,bench_first_tone_cycles,2
dtu_enc4_d1,bench_symbol_cycles,2049
dtu_enc4_d1,bench_underruns,0
dtu_enc4_d1,cell_area_um2,774150
dtu_enc4_d1,core_area_um2,4.97946e+06
dtu_enc4_d1,die_area_um2,5.07686e+06
dtu_enc4_d1,excepted_endpoints,498
dtu_enc4_d1,exceptions,11
dtu_enc4_d1,hold_slack_ns,0.051984
dtu_enc4_d1,max_delays_ns,7.142
dtu_enc4_d1,period_ns,7.142
dtu_enc4_d1,power_mw,28.5261
dtu_enc4_d1,setup_slack_ns,0.473117
dtu_enc4_d1,synth_cells,33021
dtu_enc4_d1,timed_endpoints,33168
dtu_enc4_d1,wire_length_um,3.1475e+06
dtu_enc4_e0,bench_first_tone_cycles,2
dtu_enc4_e0,bench_symbol_cycles,2049
dtu_enc4_e0,bench_underruns,0
dtu_enc4_e0,cell_area_um2,834629
dtu_enc4_e0,core_area_um2,4.2688e+06
dtu_enc4_e0,die_area_um2,4.35903e+06
dtu_enc4_e0,excepted_endpoints,498
dtu_enc4_e0,exceptions,11
dtu_enc4_e0,hold_slack_ns,0.05078
dtu_enc4_e0,max_delays_ns,8.695
dtu_enc4_e0,period_ns,8.695
dtu_enc4_e0,power_mw,23.259
dtu_enc4_e0,setup_slack_ns,0.898924
dtu_enc4_e0,synth_cells,36393
dtu_enc4_e0,timed_endpoints,36832
dtu_enc4_e0,wire_length_um,2.7962e+06
dtu_enc4_e1,bench_first_tone_cycles,2
dtu_enc4_e1,bench_symbol_cycles,2049
dtu_enc4_e1,bench_underruns,0
dtu_enc4_e1,cell_area_um2,834629
dtu_enc4_e1,core_area_um2,4.2688e+06
dtu_enc4_e1,die_area_um2,4.35903e+06
dtu_enc4_e1,excepted_endpoints,498
dtu_enc4_e1,exceptions,11
dtu_enc4_e1,hold_slack_ns,0.05068
dtu_enc4_e1,max_delays_ns,8.695
dtu_enc4_e1,period_ns,8.695
dtu_enc4_e1,power_mw,23.3308
dtu_enc4_e1,setup_slack_ns,0.898924
dtu_enc4_e1,synth_cells,35345
dtu_enc4_e1,timed_endpoints,36832
dtu_enc4_e1,wire_length_um,2.79643e+06
dtu_enc_b1,bench_first_tone_cycles,2
dtu_enc_b1,bench_symbol_cycles,2049
dtu_enc_b1,bench_underruns,0
dtu_enc_b1,cell_area_um2,595615
dtu_enc_b1,core_area_um2,3.79019e+06
dtu_enc_b1,die_area_um2,3.87523e+06
dtu_enc_b1,excepted_endpoints,490
dtu_enc_b1,exceptions,9
dtu_enc_b1,hold_slack_ns,0.033952
dtu_enc_b1,max_delays_ns,8.695
dtu_enc_b1,period_ns,8.695
dtu_enc_b1,power_mw,31.0604
dtu_enc_b1,setup_slack_ns,1.16321
dtu_enc_b1,synth_cells,27876
dtu_enc_b1,timed_endpoints,24739
dtu_enc_b1,wire_length_um,2.36474e+06
dtu_enc_b1_swap,bench_first_tone_cycles,2
dtu_enc_b1_swap,bench_symbol_cycles,2049
dtu_enc_b1_swap,bench_underruns,0
dtu_enc_b1_swap,cell_area_um2,595615
dtu_enc_b1_swap,core_area_um2,3.79019e+06
dtu_enc_b1_swap,die_area_um2,3.87523e+06
dtu_enc_b1_swap,excepted_endpoints,490
dtu_enc_b1_swap,exceptions,9
dtu_enc_b1_swap,hold_slack_ns,0.033952
dtu_enc_b1_swap,max_delays_ns,8.695
dtu_enc_b1_swap,period_ns,8.695
dtu_enc_b1_swap,power_mw,31.011
dtu_enc_b1_swap,setup_slack_ns,1.1632
dtu_enc_b1_swap,synth_cells,27832
dtu_enc_b1_swap,timed_endpoints,24739
dtu_enc_b1_swap,wire_length_um,2.36455e+06
dtu_enc_b2,bench_first_tone_cycles,2
dtu_enc_b2,bench_symbol_cycles,2049
dtu_enc_b2,bench_underruns,0
dtu_enc_b2,cell_area_um2,616419
dtu_enc_b2,core_area_um2,3.79019e+06
dtu_enc_b2,die_area_um2,3.87523e+06
dtu_enc_b2,excepted_endpoints,490
dtu_enc_b2,exceptions,9
dtu_enc_b2,hold_slack_ns,0.065746
dtu_enc_b2,max_delays_ns,8.695
dtu_enc_b2,period_ns,8.695
dtu_enc_b2,power_mw,30.8782
dtu_enc_b2,setup_slack_ns,1.07096
dtu_enc_b2,synth_cells,29127
dtu_enc_b2,timed_endpoints,24981
dtu_enc_b2,wire_length_um,2.39898e+06
dtu_enc_b3,bench_first_tone_cycles,2
dtu_enc_b3,bench_symbol_cycles,2049
dtu_enc_b3,bench_underruns,0
dtu_enc_b3,cell_area_um2,616419
dtu_enc_b3,core_area_um2,3.79019e+06
dtu_enc_b3,die_area_um2,3.87523e+06
dtu_enc_b3,excepted_endpoints,490
dtu_enc_b3,exceptions,9
dtu_enc_b3,hold_slack_ns,0.065746
dtu_enc_b3,max_delays_ns,8.695
dtu_enc_b3,period_ns,8.695
dtu_enc_b3,power_mw,30.9305
dtu_enc_b3,setup_slack_ns,1.07095
dtu_enc_b3,synth_cells,29111
dtu_enc_b3,timed_endpoints,24981
dtu_enc_b3,wire_length_um,2.39922e+06
