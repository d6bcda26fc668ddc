name,figure,value
koel_dbf,bench_cycles_per_beam_set,4
koel_dbf,bench_datapath_latency_cycles,13
koel_dbf,bench_loop_latency_cycles,16
koel_dbf,cell_area_um2,8917.36
koel_dbf,core_area_um2,22208.3
koel_dbf,die_area_um2,23822.6
koel_dbf,excepted_endpoints,1048
koel_dbf,exceptions,22
koel_dbf,hold_slack_ns,0.010614
koel_dbf,max_delays_ns,11
koel_dbf,period_ns,1
koel_dbf,power_mw,37.1367
koel_dbf,setup_slack_ns,0.034314
koel_dbf,synth_cells,65237
koel_dbf,timed_endpoints,21742
koel_dbf,wire_length_um,329276
koel_dbf-eco,bench_core_write_lag_cycles,5
koel_dbf-eco,bench_cycles_per_beam_set,4
koel_dbf-eco,bench_datapath_latency_cycles,13
koel_dbf-eco,bench_loop_latency_cycles,16
koel_dbf-eco,cell_area_um2,8959.86
koel_dbf-eco,core_area_um2,22208.3
koel_dbf-eco,die_area_um2,23822.6
koel_dbf-eco,excepted_endpoints,1080
koel_dbf-eco,exceptions,22
koel_dbf-eco,hold_slack_ns,0.009818
koel_dbf-eco,max_delays_ns,11
koel_dbf-eco,period_ns,1
koel_dbf-eco,power_mw,37.2052
koel_dbf-eco,setup_slack_ns,0.032884
koel_dbf-eco,synth_cells,66339
koel_dbf-eco,timed_endpoints,21934
koel_dbf-eco,wire_length_um,334870
