name,figure,value
cpmd,bench_lanes,8
cpmd,bench_latency_symbols,67.06
cpmd,bench_symbol_cycles,16
cpmd,cell_area_um2,810758
cpmd,core_area_um2,3.54901e+06
cpmd,die_area_um2,3.63022e+06
cpmd,die_aspect,1.40008
cpmd,excepted_endpoints,8
cpmd,exceptions,12
cpmd,hold_slack_ns,0.150261
cpmd,lane_cycles_per_symbol,128
cpmd,max_delays_ns,2.5
cpmd,period_ns,12.5
cpmd,power_mw,187.211
cpmd,setup_slack_ns,0.046755
cpmd,synth_cells,46134
cpmd,timed_endpoints,58617
cpmd,wire_length_um,3.09998e+06
