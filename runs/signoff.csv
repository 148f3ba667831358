name,figure,value
msf,bench_idle_window_end_ns,8472
msf,bench_idle_window_start_ns,6472
msf,bench_latency_cycles,27
msf,bench_throughput_gbps,512
msf,bench_window_end_ns,5892
msf,bench_window_start_ns,1892
msf,cell_area_um2,38315.6
msf,core_area_um2,97280.7
msf,die_area_um2,102560
msf,excepted_endpoints,335
msf,exceptions,17
msf,hold_slack_ns,0.008871
msf,max_delays_ns,33
msf,period_ns,1
msf,power_mw,125.18
msf,setup_slack_ns,0.049939
msf,synth_cells,181550
msf,timed_endpoints,215076
msf,wire_length_um,1.92519e+06
