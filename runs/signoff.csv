name,figure,value
fec_decoder,bench_ldpc_cycles_per_codeword,10429
fec_decoder,bench_paced_sym_ready_low_cycles,0
fec_decoder,bench_paced_turbo_cycles_per_codeword,17969
fec_decoder,bench_turbo_cycles_per_codeword,17877
fec_decoder,cell_area_um2,1.82576e+06
fec_decoder,core_area_um2,3.7605e+06
fec_decoder,die_area_um2,3.84542e+06
fec_decoder,excepted_endpoints,3750
fec_decoder,exceptions,12
fec_decoder,hold_slack_ns,-0.001141
fec_decoder,max_delays_ns,47.272
fec_decoder,period_ns,7.272
fec_decoder,power_mw,111.443
fec_decoder,setup_slack_ns,-0.495603
fec_decoder,synth_cells,195370
fec_decoder,timed_endpoints,56011
fec_decoder,wire_length_um,6.46969e+06
