name,figure,value
ldpc_decoder,bench_codeword_cycles,864
ldpc_decoder,cell_area_um2,8739.47
ldpc_decoder,core_area_um2,41450.3
ldpc_decoder,die_area_um2,43667.9
ldpc_decoder,excepted_endpoints,4
ldpc_decoder,exceptions,8
ldpc_decoder,hold_slack_ns,0.00119
ldpc_decoder,max_delays_ns,0.833
ldpc_decoder,period_ns,0.833
ldpc_decoder,power_mw,53.4867
ldpc_decoder,setup_slack_ns,0.025561
ldpc_decoder,synth_cells,43152
ldpc_decoder,timed_endpoints,46009
ldpc_decoder,wire_length_um,1.02002e+06
