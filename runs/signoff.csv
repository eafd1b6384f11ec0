name,figure,value
bluff_tst,bench_seed_cycles,1024
bluff_tst,bench_workload_from_ns,74168.2
bluff_tst,bench_workload_to_ns,157612
bluff_tst,cell_area_um2,894329
bluff_tst,core_area_um2,2.76883e+06
bluff_tst,die_area_um2,6.00724e+06
bluff_tst,excepted_endpoints,17408
bluff_tst,exceptions,15
bluff_tst,hold_slack_ns,0.086731
bluff_tst,max_delays_ns,47.407
bluff_tst,period_ns,7.407
bluff_tst,power_mw,52.0577
bluff_tst,setup_slack_ns,0.609373
bluff_tst,synth_cells,37830
bluff_tst,timed_endpoints,83096
bluff_tst,wire_length_um,2.27868e+06
