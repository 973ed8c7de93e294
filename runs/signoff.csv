name,figure,value
t2_estimator,bench_symbol_cycles,27949
t2_estimator,cell_area_um2,1.08217e+06
t2_estimator,core_area_um2,5.10723e+06
t2_estimator,die_area_um2,5.24646e+06
t2_estimator,excepted_endpoints,4156
t2_estimator,exceptions,18
t2_estimator,hold_slack_ns,0.082991
t2_estimator,max_delays_ns,29.114
t2_estimator,period_ns,9.114
t2_estimator,power_mw,58.6572
t2_estimator,setup_slack_ns,0.030401
t2_estimator,synth_cells,106037
t2_estimator,timed_endpoints,32028
t2_estimator,wire_length_um,3.61945e+06
