name,figure,value
fec_decoder,bench_ldpc_cycles_per_codeword,10429
fec_decoder,bench_paced_sym_ready_low_cycles,0
fec_decoder,bench_paced_turbo_cycles_per_codeword,17969
fec_decoder,bench_turbo_cycles_per_codeword,17877
fec_decoder,cell_area_um2,1.73706e+06
fec_decoder,core_area_um2,3.7605e+06
fec_decoder,die_area_um2,3.84542e+06
fec_decoder,excepted_endpoints,3888
fec_decoder,exceptions,12
fec_decoder,hold_slack_ns,0.050553
fec_decoder,max_delays_ns,47.272
fec_decoder,period_ns,7.272
fec_decoder,power_mw,103.2
fec_decoder,setup_slack_ns,0.153631
fec_decoder,synth_cells,189369
fec_decoder,timed_endpoints,56625
fec_decoder,wire_length_um,6.47146e+06
