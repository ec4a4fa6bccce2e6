name,figure,value
dint_channel,bench_codeword_cycles,225
dint_channel,bench_first_word_latency,12
dint_channel,bench_idle_end_ns,3122.01
dint_channel,bench_idle_start_ns,1029.51
dint_channel,bench_subcarriers_per_cycle,7.9933
dint_channel,cell_area_um2,7345.36
dint_channel,core_area_um2,26793.4
dint_channel,die_area_um2,26793.4
dint_channel,excepted_endpoints,0
dint_channel,exceptions,2
dint_channel,hold_slack_ns,0.003831
dint_channel,period_ns,0.6975
dint_channel,power_mw,62.9733
dint_channel,setup_slack_ns,0.005484
dint_channel,synth_cells,29120
dint_channel,timed_endpoints,49726
dint_channel,wire_length_um,522199
dint_top,bench_codeword_cycles,225
dint_top,bench_first_word_latency,12
dint_top,bench_idle_end_ns,3122.01
dint_top,bench_idle_start_ns,1029.51
dint_top,bench_subcarriers_per_cycle,7.9933
dint_top,cell_area_um2,12103
dint_top,core_area_um2,311834
dint_top,die_area_um2,315331
dint_top,excepted_endpoints,4264
dint_top,exceptions,14
dint_top,hold_slack_ns,0.000695
dint_top,max_delays_ns,10.6975
dint_top,period_ns,0.6975
dint_top,power_mw,533.093
dint_top,setup_slack_ns,0.018615
dint_top,synth_cells,52784
dint_top,timed_endpoints,69440
dint_top,wire_length_um,1.59859e+06
