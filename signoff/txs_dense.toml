# TXS compact derivative of the low-power part (release 1.4.1) sign-off configuration: release 1.3's
# function with the quantizer's 31-bit squared error, in a smaller 1.6:1 outline at 943 ps, with
# release 1.0's ports and pin order
include = "signoff/txs_dense.limits.toml"
name = "txs_dense"
design = "eco/txs_dense.json"

# axi_clk is clk divided by two outside the block, rising edges aligned, so the domains are
# timed as one and need no synchronizer between them.
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/dense/flow/synth/txs.v"
def = "build/dense/flow/txs_final.def"
gds = "build/dense/flow/orfs/results/asap7/txs/base/6_final.gds"

# The derivative takes a smaller slot of the transcoder's floorplan with the same port list: the
# rebuilt 1.0 layout is the start, and its ports and the order of the pins along each edge are
# kept. Outline and pin places change by design, and placement, clock tree and wiring are new.
[frozen]
start = "build/flow/txs_final.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative keeps release 1.0's port list and the order of its pins along each edge for the transcoder's wiring, while its outline and pin places shrink with the smaller slot by design"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/txs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_shift.sdc"]

# In shift mode the ports keep the functional budgets, which the 10 ns clock meets easily.
[[timing.port]]
name = "resid_*"
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# In shift mode scan_en is timed as data, with half the period outside the block as for the
# scan inputs.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0.0, 50.0]

# Scan ports get half the period of their chain's clock, in either mode.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched to their fixed pins after a first placement"

# reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "shift"]
reason = "both resets are asynchronous at the pins and pass two-flop synchronizers on assertion and release"

# ports that the netlist leaves unread or constant
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word addressed, and the interface specification ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has a field above bit 27"

# the specification's clock targets, which match the pipe's clock spine
[[goal]]
figure = "clock_latency_ns"
max = 0.350

[[goal]]
figure = "clock_skew_ns"
max = 0.080

# Clock-gate enables held high change no port, so the bench can't see them; the clock-gating
# testbench must pass on the derivative's copy and fail with each of these planted in it.
[[fault]]
patch = "tests/faults/dense_queue_gate_held.patch"
command = "make dense-gating"
says = "GATING FAIL queue: enable of u_queue.u_unit_gate still high 200 cycles after the power-up reset"

[[fault]]
patch = "tests/faults/dense_quantizer_gate_held.patch"
command = "make dense-gating"
says = "u_quantizer.u_gate_4 still high 200 cycles after the power-up reset"

[[fault]]
patch = "tests/faults/dense_enable_reverted.patch"
command = "make dense-gating"
says = "GATING FAIL held-beat enable-clear"

# A memory clock gate held open, or one that drops an access, changes no port when it is held
# open and may only show in results when it drops a read, so the memory clock check must pass on
# the derivative's copy over every bench run and fail with each of these planted in it.
[[fault]]
patch = "tests/faults/dense_memory_gate_held.patch"
command = "make dense-memory-clock"
says = "MEMORY CLOCK FAIL: edges without an access at txs_tb.dut.u_queue.g_sram[0].u_sram.u_macro.clk"

[[fault]]
patch = "tests/faults/dense_memory_access_dropped.patch"
command = "make dense-memory-clock"
says = "MEMORY CLOCK FAIL: accesses without an edge at txs_tb.dut.u_cost_engine.u_combiner.u_node_costs.u_macro.rclk"

# Power and the static drop are judged over the full-load part of the workload run, which the
# bench marks with its FIGURE lines.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
