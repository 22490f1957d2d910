name,figure,value
ace,bench_latency_cycles,45000
ace,bench_symbol_cycles,43429
ace,cell_area_um2,1.16204e+06
ace,core_area_um2,7.27635e+06
ace,die_area_um2,7.40253e+06
ace,excepted_endpoints,1286
ace,exceptions,12
ace,hold_slack_ns,0.05305
ace,max_delays_ns,87.782
ace,period_ns,12.594
ace,power_mw,162.18
ace,setup_slack_ns,0.875929
ace,synth_cells,136862
ace,timed_endpoints,53142
ace,wire_length_um,6.98972e+06
ace-eco,bench_latency_cycles,45000
ace-eco,bench_symbol_cycles,43429
ace-eco,cell_area_um2,1.16204e+06
ace-eco,core_area_um2,7.27635e+06
ace-eco,die_area_um2,7.40253e+06
ace-eco,excepted_endpoints,1286
ace-eco,exceptions,12
ace-eco,hold_slack_ns,0.05305
ace-eco,max_delays_ns,86.363
ace-eco,period_ns,12.121
ace-eco,power_mw,167.087
ace-eco,setup_slack_ns,0.402928
ace-eco,synth_cells,136862
ace-eco,timed_endpoints,53142
ace-eco,wire_length_um,6.98972e+06
