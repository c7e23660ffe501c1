# TXS 1.2 GHz speed grade (release 1.2): the specification's limits at 833 ps

kind = "block"
kit = "asap7"

# size setting at twice the specification's estimate of 50,000 placed cells, as for release 1.0;
# the command holds the synthesized netlist to 1.5 times it
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

[timing]
# reset synchronizer inputs
max_delay_ns = 0.833

# functional clocks: 1.2 GHz, and the AXI4-Lite clock divided by two outside the block
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets in functional mode, the same share of the period as at 943 ps
[[timing.port]]
name = "resid_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.751]
output_ns = [0.0, 0.751]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput and latency from the testbench's FIGURE lines, in cycles as for release 1.0
[[goal]]
figure = "bench_block_interval_cycles"
max = 384

[[goal]]
figure = "bench_max_result_latency_cycles"
max = 512

# the outline of release 1.0, fixed at its RTL freeze, so that the grade drops into the same slot
[[goal]]
figure = "die_area_um2"
max = 34980
