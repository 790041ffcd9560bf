name,figure,value
polar_decoder,bench_iteration_cycles,269
polar_decoder,cell_area_um2,10242.9
polar_decoder,core_area_um2,48935.9
polar_decoder,die_area_um2,50905.3
polar_decoder,excepted_endpoints,216
polar_decoder,exceptions,14
polar_decoder,hold_slack_ns,0.011156
polar_decoder,max_delays_ns,0.909
polar_decoder,period_ns,0.909
polar_decoder,power_mw,99.0684
polar_decoder,setup_slack_ns,0.068663
polar_decoder,synth_cells,46561
polar_decoder,timed_endpoints,46004
polar_decoder,wire_length_um,749416
