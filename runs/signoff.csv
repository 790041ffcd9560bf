name,figure,value
polar_decoder,bench_iteration_cycles,269
polar_decoder,cell_area_um2,10307.6
polar_decoder,core_area_um2,48935.9
polar_decoder,die_area_um2,50905.3
polar_decoder,excepted_endpoints,216
polar_decoder,exceptions,14
polar_decoder,hold_slack_ns,0.006319
polar_decoder,max_delays_ns,0.909
polar_decoder,period_ns,0.909
polar_decoder,power_mw,98.7668
polar_decoder,setup_slack_ns,-0.010203
polar_decoder,synth_cells,46381
polar_decoder,timed_endpoints,45948
polar_decoder,wire_length_um,754341
