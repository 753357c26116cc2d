name,figure,value
dtu_enc,bench_first_tone_cycles,2
dtu_enc,bench_symbol_cycles,2049
dtu_enc,bench_underruns,0
dtu_enc,cell_area_um2,595615
dtu_enc,core_area_um2,3.79019e+06
dtu_enc,die_area_um2,3.87523e+06
dtu_enc,excepted_endpoints,490
dtu_enc,exceptions,9
dtu_enc,hold_slack_ns,0.033952
dtu_enc,max_delays_ns,8.695
dtu_enc,period_ns,8.695
dtu_enc,power_mw,31.0107
dtu_enc,setup_slack_ns,1.16234
dtu_enc,synth_cells,27785
dtu_enc,timed_endpoints,24733
dtu_enc,wire_length_um,2.36383e+06
