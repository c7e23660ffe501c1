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
