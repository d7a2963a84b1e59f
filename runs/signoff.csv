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
warminster_acq,cell_area_um2,1.95403e+06
warminster_acq,core_area_um2,5.85331e+06
warminster_acq,die_area_um2,6.04249e+06
warminster_acq,excepted_endpoints,18958
warminster_acq,exceptions,13
warminster_acq,hold_slack_ns,0.120675
warminster_acq,max_delays_ns,47.6368
warminster_acq,multicycles,3
warminster_acq,period_ns,7.6368
warminster_acq,power_mw,141.474
warminster_acq,setup_slack_ns,0.413722
warminster_acq,synth_cells,82477
warminster_acq,timed_endpoints,179989
warminster_acq,wire_length_um,6.90534e+06
