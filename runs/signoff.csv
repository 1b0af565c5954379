name,figure,value
fec_decoder,bench_ldpc_cycles_per_codeword,10433
fec_decoder,bench_ldpc_unconverged_cycles_per_codeword,10433
fec_decoder,bench_ldpc_unconverged_noes_cycles_per_codeword,10433
fec_decoder,bench_paced_sym_ready_low_cycles,0
fec_decoder,bench_paced_turbo_cycles_per_codeword,17969
fec_decoder,bench_turbo_cycles_per_codeword,17877
fec_decoder,cell_area_um2,1.96989e+06
fec_decoder,core_area_um2,3.7605e+06
fec_decoder,die_area_um2,3.84542e+06
fec_decoder,excepted_endpoints,3666
fec_decoder,exceptions,12
fec_decoder,hold_slack_ns,0.041006
fec_decoder,max_delays_ns,47.272
fec_decoder,period_ns,7.272
fec_decoder,power_mw,108.529
fec_decoder,setup_slack_ns,0.151435
fec_decoder,synth_cells,216767
fec_decoder,timed_endpoints,62714
fec_decoder,wire_length_um,7.1614e+06
