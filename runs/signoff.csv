name,figure,value
fec_decoder,bench_ldpc_cycles_per_codeword,10429
fec_decoder,bench_paced_sym_ready_low_cycles,0
fec_decoder,bench_paced_turbo_cycles_per_codeword,17969
fec_decoder,bench_turbo_cycles_per_codeword,17877
fec_decoder,cell_area_um2,1.81888e+06
fec_decoder,core_area_um2,3.7605e+06
fec_decoder,die_area_um2,3.84542e+06
fec_decoder,excepted_endpoints,3792
fec_decoder,exceptions,12
fec_decoder,hold_slack_ns,0.046994
fec_decoder,max_delays_ns,47.272
fec_decoder,period_ns,7.272
fec_decoder,power_mw,111.098
fec_decoder,setup_slack_ns,0.153605
fec_decoder,synth_cells,192528
fec_decoder,timed_endpoints,56351
fec_decoder,wire_length_um,6.41346e+06
