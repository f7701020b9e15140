name,figure,value
tipton_rdd,bench_items_per_kcycle,998
tipton_rdd,bench_records_per_kpix,1000
tipton_rdd,cell_area_um2,1.3045e+06
tipton_rdd,core_area_um2,3.74515e+06
tipton_rdd,die_area_um2,3.86998e+06
tipton_rdd,excepted_endpoints,20534
tipton_rdd,exceptions,17
tipton_rdd,hold_slack_ns,0.047587
tipton_rdd,max_delays_ns,8
tipton_rdd,period_ns,8.5106
tipton_rdd,power_mw,63.5984
tipton_rdd,setup_slack_ns,0.089955
tipton_rdd,synth_cells,131777
tipton_rdd,timed_endpoints,59502
tipton_rdd,wire_length_um,4.90096e+06
tipton_rdd_eco,bench_items_per_kcycle,998
tipton_rdd_eco,bench_records_per_kpix,1000
tipton_rdd_eco,cell_area_um2,1.3054e+06
tipton_rdd_eco,core_area_um2,3.74515e+06
tipton_rdd_eco,die_area_um2,3.86998e+06
tipton_rdd_eco,excepted_endpoints,20538
tipton_rdd_eco,exceptions,17
tipton_rdd_eco,hold_slack_ns,0.047587
tipton_rdd_eco,max_delays_ns,8
tipton_rdd_eco,period_ns,8.5106
tipton_rdd_eco,power_mw,63.6104
tipton_rdd_eco,setup_slack_ns,0.089955
tipton_rdd_eco,synth_cells,132258
tipton_rdd_eco,timed_endpoints,59514
tipton_rdd_eco,wire_length_um,4.91453e+06
tipton_rdd_eco2,bench_items_per_kcycle,998
tipton_rdd_eco2,bench_records_per_kpix,1000
tipton_rdd_eco2,cell_area_um2,1.30621e+06
tipton_rdd_eco2,core_area_um2,3.74515e+06
tipton_rdd_eco2,die_area_um2,3.86998e+06
tipton_rdd_eco2,excepted_endpoints,18058
tipton_rdd_eco2,exceptions,17
tipton_rdd_eco2,hold_slack_ns,0.047449
tipton_rdd_eco2,max_delays_ns,8
tipton_rdd_eco2,period_ns,8.5106
tipton_rdd_eco2,power_mw,63.6696
tipton_rdd_eco2,setup_slack_ns,0.085372
tipton_rdd_eco2,synth_cells,132066
tipton_rdd_eco2,timed_endpoints,57074
tipton_rdd_eco2,wire_length_um,4.91085e+06
