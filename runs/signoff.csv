name,figure,value
ace,bench_latency_cycles,45000
ace,bench_symbol_cycles,43429
ace,cell_area_um2,1.13864e+06
ace,core_area_um2,7.27635e+06
ace,die_area_um2,7.40253e+06
ace,excepted_endpoints,1302
ace,exceptions,12
ace,hold_slack_ns,0.053939
ace,max_delays_ns,87.782
ace,period_ns,12.594
ace,power_mw,157.845
ace,setup_slack_ns,0.932658
ace,synth_cells,136862
ace,timed_endpoints,52824
ace,wire_length_um,6.94385e+06
ace-eco,bench_latency_cycles,45000
ace-eco,bench_symbol_cycles,43429
ace-eco,cell_area_um2,1.13864e+06
ace-eco,core_area_um2,7.27635e+06
ace-eco,die_area_um2,7.40253e+06
ace-eco,excepted_endpoints,1302
ace-eco,exceptions,12
ace-eco,hold_slack_ns,0.053939
ace-eco,max_delays_ns,86.363
ace-eco,period_ns,12.121
ace-eco,power_mw,162.583
ace-eco,setup_slack_ns,0.459655
ace-eco,synth_cells,136862
ace-eco,timed_endpoints,52824
ace-eco,wire_length_um,6.94386e+06
