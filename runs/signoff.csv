name,figure,value
warminster_acq,bench_full_end_ns,517120
warminster_acq,bench_full_start_ns,271541
warminster_acq,bench_idle_end_ns,271057
warminster_acq,bench_idle_start_ns,265838
warminster_acq,bench_partial_cycles,34084
warminster_acq,bench_partial_end_ns,822651
warminster_acq,bench_partial_start_ns,584666
warminster_acq,bench_pass_cycles,35171
warminster_acq,bench_sweep_cycles,4100
warminster_acq,bench_sweep_end_ns,937495
warminster_acq,bench_sweep_start_ns,908854
warminster_acq,cell_area_um2,1.9701e+06
warminster_acq,core_area_um2,5.85331e+06
warminster_acq,die_area_um2,6.04249e+06
warminster_acq,excepted_endpoints,18958
warminster_acq,exceptions,13
warminster_acq,hold_slack_ns,0.136662
warminster_acq,max_delays_ns,46.9823
warminster_acq,multicycles,3
warminster_acq,period_ns,6.9823
warminster_acq,power_mw,154.535
warminster_acq,setup_slack_ns,0.143404
warminster_acq,synth_cells,82523
warminster_acq,timed_endpoints,179989
warminster_acq,wire_length_um,6.93609e+06
