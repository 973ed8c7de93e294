name,figure,value
t2_estimator,bench_symbol_cycles,27949
t2_estimator,cell_area_um2,1.07741e+06
t2_estimator,core_area_um2,5.10723e+06
t2_estimator,die_area_um2,5.24646e+06
t2_estimator,excepted_endpoints,4366
t2_estimator,exceptions,18
t2_estimator,hold_slack_ns,0.056516
t2_estimator,max_delays_ns,29.114
t2_estimator,period_ns,9.114
t2_estimator,power_mw,58.5882
t2_estimator,setup_slack_ns,0.103573
t2_estimator,synth_cells,105690
t2_estimator,timed_endpoints,31945
t2_estimator,wire_length_um,3.59605e+06
