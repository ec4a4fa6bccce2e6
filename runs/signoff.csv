name,figure,value
dint_channel,bench_codeword_cycles,225
dint_channel,bench_first_word_latency,12
dint_channel,bench_idle_end_ns,3121.31
dint_channel,bench_idle_start_ns,1028.81
dint_channel,bench_subcarriers_per_cycle,7.9933
dint_channel,cell_area_um2,7268.35
dint_channel,core_area_um2,27938.3
dint_channel,die_area_um2,27938.3
dint_channel,excepted_endpoints,0
dint_channel,exceptions,2
dint_channel,hold_slack_ns,0.004938
dint_channel,period_ns,0.6975
dint_channel,power_mw,63.0105
dint_channel,setup_slack_ns,0.012967
dint_channel,synth_cells,29097
dint_channel,timed_endpoints,49780
dint_channel,wire_length_um,580603
