name,figure,value
bluff_tst,bench_seed_cycles,1024
bluff_tst,bench_workload_from_ns,74168.2
bluff_tst,bench_workload_to_ns,157612
bluff_tst,cell_area_um2,977923
bluff_tst,core_area_um2,2.76883e+06
bluff_tst,die_area_um2,6.00724e+06
bluff_tst,excepted_endpoints,17536
bluff_tst,exceptions,17
bluff_tst,hold_slack_ns,0.054279
bluff_tst,max_delays_ns,47.407
bluff_tst,multicycles,3
bluff_tst,period_ns,7.407
bluff_tst,power_mw,55.4006
bluff_tst,setup_slack_ns,0.386402
bluff_tst,synth_cells,41101
bluff_tst,timed_endpoints,86552
bluff_tst,wire_length_um,2.46393e+06
bluff_tst_150,bench_seed_cycles,1024
bluff_tst_150,bench_workload_from_ns,71852.9
bluff_tst_150,bench_workload_to_ns,146939
bluff_tst_150,cell_area_um2,977923
bluff_tst_150,core_area_um2,2.76883e+06
bluff_tst_150,die_area_um2,6.00724e+06
bluff_tst_150,excepted_endpoints,17536
bluff_tst_150,exceptions,17
bluff_tst_150,hold_slack_ns,0.054279
bluff_tst_150,max_delays_ns,46.666
bluff_tst_150,multicycles,3
bluff_tst_150,period_ns,6.666
bluff_tst_150,power_mw,60.982
bluff_tst_150,setup_slack_ns,0.277478
bluff_tst_150,synth_cells,41101
bluff_tst_150,timed_endpoints,86552
bluff_tst_150,wire_length_um,2.46393e+06
