name,figure,value
uqrx,bench_carrier_loop_latency,8
uqrx,bench_samples_per_cycle,1
uqrx,cell_area_um2,1.32337e+06
uqrx,core_area_um2,6.18629e+06
uqrx,die_area_um2,6.31797e+06
uqrx,excepted_endpoints,95748
uqrx,exceptions,40
uqrx,hold_slack_ns,0.107171
uqrx,max_delays_ns,23.928
uqrx,multicycles,-1
uqrx,period_ns,8.928
uqrx,power_mw,290.645
uqrx,setup_slack_ns,0.310341
uqrx,synth_cells,92396
uqrx,timed_endpoints,187538
uqrx,wire_length_um,5.83429e+06
