name,figure,value
cpmd,bench_lanes,8
cpmd,bench_latency_symbols,67.06
cpmd,bench_symbol_cycles,16
cpmd,cell_area_um2,857171
cpmd,core_area_um2,3.5976e+06
cpmd,die_area_um2,3.67936e+06
cpmd,die_aspect,1.40004
cpmd,excepted_endpoints,8
cpmd,exceptions,12
cpmd,hold_slack_ns,0.150116
cpmd,lane_cycles_per_symbol,128
cpmd,max_delays_ns,2.5
cpmd,period_ns,12.5
cpmd,power_mw,193.588
cpmd,setup_slack_ns,0.027637
cpmd,synth_cells,57957
cpmd,timed_endpoints,57781
cpmd,wire_length_um,3.49933e+06
