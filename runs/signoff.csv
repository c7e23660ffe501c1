name,figure,value
txs,bench_block_interval_cycles,320
txs,bench_load_end_ns,4365
txs,bench_load_start_ns,630
txs,bench_result_latency_cycles,408
txs,cell_area_um2,15128.2
txs,core_area_um2,33337.7
txs,die_area_um2,34979.5
txs,excepted_endpoints,8
txs,exceptions,3
txs,hold_slack_ns,0.009008
txs,max_delays_ns,0.943
txs,period_ns,0.943
txs,power_mw,70.7045
txs,setup_slack_ns,0.022765
txs,synth_cells,95806
txs,timed_endpoints,57256
txs,wire_length_um,515442
txs-eco,bench_block_interval_cycles,320
txs-eco,bench_load_end_ns,4365
txs-eco,bench_load_start_ns,630
txs-eco,bench_result_latency_cycles,408
txs-eco,cell_area_um2,15206.2
txs-eco,core_area_um2,33337.7
txs-eco,die_area_um2,34979.5
txs-eco,excepted_endpoints,8
txs-eco,exceptions,3
txs-eco,hold_slack_ns,0.008874
txs-eco,max_delays_ns,0.943
txs-eco,period_ns,0.943
txs-eco,power_mw,70.7068
txs-eco,setup_slack_ns,0.022613
txs-eco,synth_cells,95982
txs-eco,timed_endpoints,57256
txs-eco,wire_length_um,516275
txs_1200,bench_block_interval_cycles,320
txs_1200,bench_load_end_ns,3856
txs_1200,bench_load_start_ns,556
txs_1200,bench_result_latency_cycles,408
txs_1200,cell_area_um2,15310.7
txs_1200,core_area_um2,33337.7
txs_1200,die_area_um2,34979.5
txs_1200,excepted_endpoints,8
txs_1200,exceptions,3
txs_1200,hold_slack_ns,0.006403
txs_1200,max_delays_ns,0.833
txs_1200,period_ns,0.833
txs_1200,power_mw,87.0578
txs_1200,setup_slack_ns,0.010613
txs_1200,synth_cells,95453
txs_1200,timed_endpoints,71438
txs_1200,wire_length_um,533257
txs_dense,bench_block_interval_cycles,320
txs_dense,bench_load_end_ns,4365
txs_dense,bench_load_start_ns,630
txs_dense,bench_result_latency_cycles,408
txs_dense,cell_area_um2,14564.8
txs_dense,core_area_um2,26950.1
txs_dense,die_area_um2,28428.3
txs_dense,excepted_endpoints,8
txs_dense,exceptions,3
txs_dense,hold_slack_ns,0.005569
txs_dense,max_delays_ns,0.943
txs_dense,period_ns,0.943
txs_dense,power_mw,60.4631
txs_dense,setup_slack_ns,0.007834
txs_dense,synth_cells,90116
txs_dense,timed_endpoints,71471
txs_dense,wire_length_um,465234
txs_lp,bench_block_interval_cycles,320
txs_lp,bench_load_end_ns,4365
txs_lp,bench_load_start_ns,630
txs_lp,bench_result_latency_cycles,408
txs_lp,cell_area_um2,14737.2
txs_lp,core_area_um2,33337.7
txs_lp,die_area_um2,34979.5
txs_lp,excepted_endpoints,8
txs_lp,exceptions,3
txs_lp,hold_slack_ns,0.009786
txs_lp,max_delays_ns,0.943
txs_lp,period_ns,0.943
txs_lp,power_mw,61.1404
txs_lp,setup_slack_ns,0.011206
txs_lp,synth_cells,90116
txs_lp,timed_endpoints,71438
txs_lp,wire_length_um,502650
