name,figure,value
vamos_mud,bench_burst_pair_cycles,309
vamos_mud,cell_area_um2,883177
vamos_mud,core_area_um2,2.94847e+06
vamos_mud,die_area_um2,3.0255e+06
vamos_mud,excepted_endpoints,10842
vamos_mud,exceptions,9
vamos_mud,hold_slack_ns,0.096694
vamos_mud,max_delays_ns,46.993
vamos_mud,period_ns,6.993
vamos_mud,power_mw,35.0036
vamos_mud,setup_slack_ns,0.424835
vamos_mud,synth_cells,55263
vamos_mud,timed_endpoints,26572
vamos_mud,wire_length_um,3.33169e+06
vamos_mud_eco,bench_burst_pair_cycles,309
vamos_mud_eco,cell_area_um2,883177
vamos_mud_eco,core_area_um2,2.94847e+06
vamos_mud_eco,die_area_um2,3.0255e+06
vamos_mud_eco,eco_cells_disturbed,0
vamos_mud_eco,excepted_endpoints,10842
vamos_mud_eco,exceptions,9
vamos_mud_eco,hold_slack_ns,0.096694
vamos_mud_eco,max_delays_ns,46.993
vamos_mud_eco,period_ns,6.993
vamos_mud_eco,power_mw,35.0082
vamos_mud_eco,setup_slack_ns,0.093283
vamos_mud_eco,synth_cells,55201
vamos_mud_eco,timed_endpoints,26576
vamos_mud_eco,wire_length_um,3.35562e+06
vamos_mud_rev2,bench_burst_pair_cycles,309
vamos_mud_rev2,cell_area_um2,952957
vamos_mud_rev2,core_area_um2,2.94847e+06
vamos_mud_rev2,die_area_um2,3.0255e+06
vamos_mud_rev2,excepted_endpoints,12440
vamos_mud_rev2,exceptions,9
vamos_mud_rev2,hold_slack_ns,0.116692
vamos_mud_rev2,max_delays_ns,46.993
vamos_mud_rev2,period_ns,6.993
vamos_mud_rev2,power_mw,18.8247
vamos_mud_rev2,setup_slack_ns,0.206495
vamos_mud_rev2,synth_cells,56165
vamos_mud_rev2,timed_endpoints,30447
vamos_mud_rev2,wire_length_um,3.49477e+06
vamos_mud_rev2_156,bench_burst_pair_cycles,309
vamos_mud_rev2_156,cell_area_um2,966707
vamos_mud_rev2_156,core_area_um2,2.94847e+06
vamos_mud_rev2_156,die_area_um2,3.0255e+06
vamos_mud_rev2_156,excepted_endpoints,12440
vamos_mud_rev2_156,exceptions,9
vamos_mud_rev2_156,hold_slack_ns,0.105878
vamos_mud_rev2_156,max_delays_ns,46.41
vamos_mud_rev2_156,period_ns,6.41
vamos_mud_rev2_156,power_mw,20.6306
vamos_mud_rev2_156,setup_slack_ns,0.131564
vamos_mud_rev2_156,synth_cells,57381
vamos_mud_rev2_156,timed_endpoints,30447
vamos_mud_rev2_156,wire_length_um,3.63155e+06
vamos_mud_rev2_156_compact,bench_burst_pair_cycles,309
vamos_mud_rev2_156_compact,cell_area_um2,957932
vamos_mud_rev2_156_compact,core_area_um2,2.42436e+06
vamos_mud_rev2_156_compact,die_area_um2,2.4944e+06
vamos_mud_rev2_156_compact,excepted_endpoints,12362
vamos_mud_rev2_156_compact,exceptions,9
vamos_mud_rev2_156_compact,hold_slack_ns,0.071517
vamos_mud_rev2_156_compact,max_delays_ns,46.41
vamos_mud_rev2_156_compact,period_ns,6.41
vamos_mud_rev2_156_compact,power_mw,19.4587
vamos_mud_rev2_156_compact,setup_slack_ns,0.149067
vamos_mud_rev2_156_compact,synth_cells,57381
vamos_mud_rev2_156_compact,timed_endpoints,30330
vamos_mud_rev2_156_compact,wire_length_um,3.52677e+06
