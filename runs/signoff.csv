name,figure,value
t2_estimator,bench_symbol_cycles,27949
t2_estimator,cell_area_um2,1.04007e+06
t2_estimator,core_area_um2,5.10723e+06
t2_estimator,die_area_um2,5.24646e+06
t2_estimator,excepted_endpoints,4304
t2_estimator,exceptions,18
t2_estimator,hold_slack_ns,0.044431
t2_estimator,max_delays_ns,29.114
t2_estimator,period_ns,9.114
t2_estimator,power_mw,56.2703
t2_estimator,setup_slack_ns,0.134849
t2_estimator,synth_cells,103048
t2_estimator,timed_endpoints,30992
t2_estimator,wire_length_um,3.36328e+06
