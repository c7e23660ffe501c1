# TXS for placement, clock tree and routing: functional clocks with scan_en left free
set core_period 943
set axi_period 1886
set scan_enable free
set scan_enable_delay 0

# input and output delays outside the block on the residual, result and AXI4-Lite ports, and the
# reset inputs' bound
set resid_delay 424
set result_delay 377
set axi_delay 850
set reset_bound 943

# read from the project root, where every tool runs
source constraints/txs_timing.sdc
