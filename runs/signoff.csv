name,figure,value
bluff_tst,bench_seed_cycles,1024
bluff_tst,bench_workload_from_ns,74168.2
bluff_tst,bench_workload_to_ns,157612
bluff_tst,cell_area_um2,1.33457e+06
bluff_tst,core_area_um2,2.76883e+06
bluff_tst,die_area_um2,6.00724e+06
bluff_tst,excepted_endpoints,18860
bluff_tst,exceptions,17
bluff_tst,hold_slack_ns,0.002753
bluff_tst,max_delays_ns,47.407
bluff_tst,multicycles,3
bluff_tst,period_ns,7.407
bluff_tst,power_mw,72.4198
bluff_tst,setup_slack_ns,0.410724
bluff_tst,synth_cells,60051
bluff_tst,timed_endpoints,110756
bluff_tst,wire_length_um,4.10981e+06
bluff_tst_150,bench_seed_cycles,1024
bluff_tst_150,bench_workload_from_ns,71852.9
bluff_tst_150,bench_workload_to_ns,146939
bluff_tst_150,cell_area_um2,1.33457e+06
bluff_tst_150,core_area_um2,2.76883e+06
bluff_tst_150,die_area_um2,6.00724e+06
bluff_tst_150,excepted_endpoints,18860
bluff_tst_150,exceptions,17
bluff_tst_150,hold_slack_ns,0.002753
bluff_tst_150,max_delays_ns,46.666
bluff_tst_150,multicycles,3
bluff_tst_150,period_ns,6.666
bluff_tst_150,power_mw,79.9037
bluff_tst_150,setup_slack_ns,0.073187
bluff_tst_150,synth_cells,60051
bluff_tst_150,timed_endpoints,110756
bluff_tst_150,wire_length_um,4.10981e+06
