name,figure,value
uqrx,bench_carrier_loop_latency,8
uqrx,bench_samples_per_cycle,1
uqrx,cell_area_um2,1.2917e+06
uqrx,core_area_um2,6.18629e+06
uqrx,die_area_um2,6.31797e+06
uqrx,excepted_endpoints,33396
uqrx,exceptions,32
uqrx,hold_slack_ns,0.111768
uqrx,max_delays_ns,18.928
uqrx,period_ns,8.928
uqrx,power_mw,296.718
uqrx,setup_slack_ns,0.453705
uqrx,synth_cells,90275
uqrx,timed_endpoints,144509
uqrx,wire_length_um,5.78144e+06
