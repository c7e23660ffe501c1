# TXS 1.2 GHz speed grade (release 1.2.1) sign-off configuration: release 1.1's function with the
# quantizer's 31-bit squared error, in a new layout at 833 ps, in release 1.0's outline, pins and
# pin order
include = "signoff/txs_1200.limits.toml"
name = "txs_1200"
design = "grade/txs_1200.json"

# axi_clk is clk divided by two outside the block, rising edges aligned, so the domains are
# timed as one and need no synchronizer between them.
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/grade/flow/synth/txs.v"
def = "build/grade/flow/txs_final.def"
gds = "build/grade/flow/orfs/results/asap7/txs/base/6_final.gds"

# The grade drops into release 1.0's slot of the transcoder's floorplan, so its abstract is 1.0's:
# the rebuilt 1.0 layout is the start, and the ports, pin shapes and places, pin order and outline
# are kept. Placement and clock tree are new.
[frozen]
start = "build/flow/txs_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces release 1.0 in the same slot of the transcoder's floorplan, so its outline, pins and pin order must be release 1.0's; its cells, clock tree and wiring are a new layout at 833 ps"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/txs_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_1200_shift.sdc"]

# In shift mode the ports keep the grade's functional budgets, which the 10 ns clock meets easily.
[[timing.port]]
name = "resid_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.751]
output_ns = [0.0, 0.751]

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
# testbench must pass on the grade's copy and fail with each of these planted in it.
[[fault]]
patch = "tests/faults/grade_queue_gate_held.patch"
command = "make grade-gating"
says = "GATING FAIL queue: enable of u_queue.u_unit_gate still high 200 cycles after the power-up reset"

[[fault]]
patch = "tests/faults/grade_quantizer_gate_held.patch"
command = "make grade-gating"
says = "u_quantizer.u_gate_4 still high 200 cycles after the power-up reset"

[[fault]]
patch = "tests/faults/grade_enable_reverted.patch"
command = "make grade-gating"
says = "GATING FAIL held-beat enable-clear: 2000 edges of 21 queue gated clocks"

# Power and the static drop are judged over the full-load part of the workload run, which the
# bench marks with its FIGURE lines.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
