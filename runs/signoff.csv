name,figure,value
caorle_chip,bench_idle_end_ns,390539
caorle_chip,bench_idle_start_ns,50139
caorle_chip,bench_search_cycles,25865
caorle_chip,bench_swap_latency_cycles,36
caorle_chip,bench_workload_end_ns,1.44009e+07
caorle_chip,bench_workload_start_ns,1.40605e+07
caorle_chip,cell_area_um2,1.34773e+06
caorle_chip,core_area_um2,4.78323e+06
caorle_chip,die_area_um2,8.20822e+06
caorle_chip,excepted_endpoints,8730
caorle_chip,exceptions,15
caorle_chip,hold_slack_ns,0.03089
caorle_chip,max_delays_ns,73.02
caorle_chip,period_ns,8.51
caorle_chip,power_mw,65.7929
caorle_chip,setup_slack_ns,0.195016
caorle_chip,synth_cells,135696
caorle_chip,timed_endpoints,67951
caorle_chip,wire_length_um,5.12431e+06
