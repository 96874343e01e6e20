name,figure,value
sca,bench_cycles,5286
sca,bench_latency_cycles,48
sca,bench_power_from_ns,28829.5
sca,bench_power_to_ns,36893.5
sca,bench_samples_per_kcycle,1000
sca,bench_shift_from_ns,1263
sca,bench_shift_to_ns,31263
sca,cell_area_um2,1.30268e+06
sca,core_area_um2,3.46329e+06
sca,die_area_um2,3.58425e+06
sca,excepted_endpoints,192
sca,exceptions,13
sca,hold_slack_ns,0.05005
sca,max_delays_ns,7
sca,period_ns,7
sca,power_mw,133.793
sca,setup_slack_ns,0.017821
sca,synth_cells,114970
sca,timed_endpoints,107477
sca,wire_length_um,4.81646e+06
