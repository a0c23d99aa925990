name,figure,value
ldpc_decoder,bench_codeword_cycles,864
ldpc_decoder,cell_area_um2,9105.98
ldpc_decoder,core_area_um2,41450.3
ldpc_decoder,die_area_um2,43667.9
ldpc_decoder,excepted_endpoints,4
ldpc_decoder,exceptions,7
ldpc_decoder,hold_slack_ns,0.002223
ldpc_decoder,max_delays_ns,0.833
ldpc_decoder,period_ns,0.833
ldpc_decoder,power_mw,48.3925
ldpc_decoder,setup_slack_ns,0.016714
ldpc_decoder,synth_cells,50956
ldpc_decoder,timed_endpoints,62467
ldpc_decoder,wire_length_um,1.07826e+06
ldpc_decoder_1g3,bench_codeword_cycles,864
ldpc_decoder_1g3,cell_area_um2,9082.95
ldpc_decoder_1g3,core_area_um2,41450.3
ldpc_decoder_1g3,die_area_um2,43667.9
ldpc_decoder_1g3,excepted_endpoints,4
ldpc_decoder_1g3,exceptions,7
ldpc_decoder_1g3,hold_slack_ns,0.009031
ldpc_decoder_1g3,max_delays_ns,1.602
ldpc_decoder_1g3,period_ns,0.769
ldpc_decoder_1g3,power_mw,51.8897
ldpc_decoder_1g3,setup_slack_ns,0.012746
ldpc_decoder_1g3,synth_cells,50942
ldpc_decoder_1g3,timed_endpoints,62652
ldpc_decoder_1g3,wire_length_um,1.04304e+06
ldpc_decoder_eco,bench_codeword_cycles,864
ldpc_decoder_eco,cell_area_um2,9105.98
ldpc_decoder_eco,core_area_um2,41450.3
ldpc_decoder_eco,die_area_um2,43667.9
ldpc_decoder_eco,excepted_endpoints,4
ldpc_decoder_eco,exceptions,7
ldpc_decoder_eco,hold_slack_ns,0.002223
ldpc_decoder_eco,max_delays_ns,0.833
ldpc_decoder_eco,period_ns,0.833
ldpc_decoder_eco,power_mw,48.3942
ldpc_decoder_eco,setup_slack_ns,0.016714
ldpc_decoder_eco,synth_cells,51010
ldpc_decoder_eco,timed_endpoints,62487
ldpc_decoder_eco,wire_length_um,1.07851e+06
