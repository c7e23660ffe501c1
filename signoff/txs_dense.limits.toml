# TXS transform-partition search unit, compact derivative of the low-power 1.06 GHz part: the specification's limits

kind = "block"
kit = "asap7"

# size setting at twice the specification's estimate of 50,000 placed cells; the command holds
# the synthesized netlist to 1.5 times it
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
max_delay_ns = 0.943

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets in functional mode
[[timing.port]]
name = "resid_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput and latency from the testbench's FIGURE lines
[[goal]]
figure = "bench_block_interval_cycles"
max = 384

[[goal]]
figure = "bench_max_result_latency_cycles"
max = 512

# outline of the compact derivative: a 1.6:1 die from at least 62% starting utilization of the low-power revision's netlist
[[goal]]
figure = "die_area_um2"
max = 29800
