# TXS 1.2 GHz speed grade, scan shift mode, both clocks at 100 MHz; the ports and resets keep the grade's functional budgets
set core_period 10000
set axi_period 10000
set scan_enable free
set scan_enable_delay 5000

# input and output delays outside the block on the residual, result and AXI4-Lite ports, and the
# reset inputs' bound
set resid_delay 375
set result_delay 333
set axi_delay 751
set reset_bound 833

# read from the project root, where every tool runs
source constraints/txs_timing.sdc
