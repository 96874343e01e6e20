name,figure,value
sca,bench_cycles,5286
sca,bench_latency_cycles,48
sca,bench_power_from_ns,28829.5
sca,bench_power_to_ns,36893.5
sca,bench_samples_per_kcycle,1000
sca,bench_shift_from_ns,1263
sca,bench_shift_to_ns,31263
sca,cell_area_um2,1.37722e+06
sca,core_area_um2,3.46329e+06
sca,die_area_um2,3.58425e+06
sca,excepted_endpoints,168
sca,exceptions,13
sca,hold_slack_ns,0.051558
sca,max_delays_ns,7
sca,period_ns,7
sca,power_mw,135.244
sca,setup_slack_ns,0.101897
sca,synth_cells,116537
sca,timed_endpoints,109674
sca,wire_length_um,4.85471e+06
sca-shift,bench_cycles,3711
sca-shift,bench_latency_cycles,48
sca-shift,bench_power_from_ns,28829.5
sca-shift,bench_power_to_ns,36893.5
sca-shift,bench_samples_per_kcycle,1000
sca-shift,bench_shift_from_ns,1263
sca-shift,bench_shift_to_ns,31263
sca-shift,cell_area_um2,1.37722e+06
sca-shift,core_area_um2,3.46329e+06
sca-shift,die_area_um2,3.58425e+06
sca-shift,excepted_endpoints,168
sca-shift,exceptions,13
sca-shift,hold_slack_ns,0.051558
sca-shift,max_delays_ns,7
sca-shift,period_ns,7
sca-shift,power_mw,50.3526
sca-shift,setup_slack_ns,0.101897
sca-shift,synth_cells,116537
sca-shift,timed_endpoints,109674
sca-shift,wire_length_um,4.85471e+06
