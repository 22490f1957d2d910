name,figure,value
ace,bench_latency_cycles,45000
ace,bench_symbol_cycles,43429
ace,cell_area_um2,1.13851e+06
ace,core_area_um2,7.27635e+06
ace,die_area_um2,7.40253e+06
ace,excepted_endpoints,1302
ace,exceptions,12
ace,hold_slack_ns,0.053939
ace,max_delays_ns,87.782
ace,period_ns,12.594
ace,power_mw,157.84
ace,setup_slack_ns,0.932493
ace,synth_cells,136862
ace,timed_endpoints,52824
ace,wire_length_um,6.94331e+06
