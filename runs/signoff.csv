name,figure,value
vamos_mud,bench_burst_pair_cycles,309
vamos_mud,cell_area_um2,859953
vamos_mud,core_area_um2,2.94847e+06
vamos_mud,die_area_um2,3.0255e+06
vamos_mud,excepted_endpoints,10666
vamos_mud,exceptions,9
vamos_mud,hold_slack_ns,0.04628
vamos_mud,max_delays_ns,46.993
vamos_mud,period_ns,6.993
vamos_mud,power_mw,34.1607
vamos_mud,setup_slack_ns,0.396496
vamos_mud,synth_cells,55627
vamos_mud,timed_endpoints,26356
vamos_mud,wire_length_um,3.20839e+06
