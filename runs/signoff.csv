name,figure,value
warminster_acq,bench_full_end_ns,561932
warminster_acq,bench_full_start_ns,293354
warminster_acq,bench_idle_end_ns,292870
warminster_acq,bench_idle_start_ns,287651
warminster_acq,bench_partial_cycles,34082
warminster_acq,bench_partial_end_ns,889745
warminster_acq,bench_partial_start_ns,629479
warminster_acq,bench_pass_cycles,35171
warminster_acq,bench_sweep_cycles,4100
warminster_acq,bench_sweep_end_ns,1.00759e+06
warminster_acq,bench_sweep_start_ns,976260
warminster_acq,cell_area_um2,2.00392e+06
warminster_acq,core_area_um2,6.03437e+06
warminster_acq,die_area_um2,6.22644e+06
warminster_acq,excepted_endpoints,10174
warminster_acq,exceptions,9
warminster_acq,hold_slack_ns,0.117497
warminster_acq,max_delays_ns,47.6368
warminster_acq,period_ns,7.6368
warminster_acq,power_mw,141.173
warminster_acq,setup_slack_ns,0.474401
warminster_acq,synth_cells,83502
warminster_acq,timed_endpoints,144244
warminster_acq,wire_length_um,7.35665e+06
