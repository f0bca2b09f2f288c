name,figure,value
sangay_chip,bench_buffer_read_max_cycles,5
sangay_chip,bench_elig_cycles_per_check,1
sangay_chip,bench_elim_cycles_per_frame,2
sangay_chip,bench_workload_line_rate_pct,99
sangay_chip,cell_area_um2,2.37061e+06
sangay_chip,core_area_um2,5.90446e+06
sangay_chip,die_area_um2,9.86588e+06
sangay_chip,excepted_endpoints,1888
sangay_chip,exceptions,19
sangay_chip,hold_slack_ns,0.115175
sangay_chip,max_delays_ns,10
sangay_chip,period_ns,10
sangay_chip,power_mw,54.4444
sangay_chip,setup_slack_ns,0.823395
sangay_chip,synth_cells,87130
sangay_chip,timed_endpoints,120543
sangay_chip,wire_length_um,8.66918e+06
