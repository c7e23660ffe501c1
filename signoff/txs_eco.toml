# TXS release 1.1 sign-off configuration: the ECO on the routed release 1.0 database
include = "signoff/txs.limits.toml"
name = "txs-eco"
design = "eco/txs_eco.json"

# axi_clk is clk divided by two outside the block, rising edges aligned, so the domains are
# timed as one and need no synchronizer between them.
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/eco/synth/txs.v"
def = "build/eco/layout/txs_eco.def"
gds = "build/eco/layout/txs_eco.gds"

# The frozen check does not compare fill, so the fillers taken out for new cells and spare groups
# need no entry, and an entry that matches no change fails. A spare flop counts as a change of the
# clock tree, though its clock pin is tied. The gates swept from the old enable cone are removed
# start cells, which join the list by name, as the placement item prints them, once the ECO stage
# has given them.
[frozen]
start = "build/eco/start/txs_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*", "_105285_", "_105284_", "_105283_", "_105279_", "_105282_", "rebuffer1162", "rebuffer1161"]
reason = "spare_* cells are new fixed cells for later metal-only changes, on no clock tree or scan chain, with their inputs tied by their group's tie cells and their outputs open; the seven named gates are the old enable cone of the queue's unit clock gate, which the new cone replaced and the ECO stage swept"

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

# In shift mode the ports keep their functional budgets, which the 10 ns clock meets easily.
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
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after the placement without pins"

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

# the ECO's own targets: no start cell moved, and only the gates of the swept enable cone removed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
min = 7
max = 7

# the six gates of the new enable cone, the 13 buffers that isolate the kept nets from their new
# loads, and 612 spare cells, and no other cell
[[goal]]
figure = "cells_added"
min = 631
max = 631

# Only the nets that the ECO stage lists are routed again: the 20 changed nets of 1.0, the 120
# new nets and the six nets removed with the swept gates.
[[goal]]
figure = "nets_rerouted"
max = 146

# Release 1.1 gives back no margin: setup and hold slack, clock latency and skew within 2 ps of
# release 1.0's sign-off figures (run r9: +22.8 ps, +9.0 ps, 311.1 ps, 41.5 ps).
[[goal]]
figure = "setup_slack_ns"
min = 0.02077

[[goal]]
figure = "hold_slack_ns"
min = 0.00701

[[goal]]
figure = "clock_latency_ns"
max = 0.31306

[[goal]]
figure = "clock_skew_ns"
max = 0.04348

# Clock-gate enables held high change no port, so the bench can't see them; the clock-gating
# testbench must pass on the patched copy and fail with each of these planted in it. The queue's
# fault is written against the enable as the ECO leaves it.
[[fault]]
patch = "tests/faults/eco_queue_gate_held.patch"
command = "make eco-gating"
says = "GATING FAIL queue: enable of u_queue.u_unit_gate still high 200 cycles after the power-up reset"

[[fault]]
patch = "tests/faults/eco_quantizer_gate_held.patch"
command = "make eco-gating"
says = "u_quantizer.u_gate_4 still high 200 cycles after the power-up reset"

[[fault]]
patch = "tests/faults/eco_enable_reverted.patch"
command = "make eco-gating"
says = "GATING FAIL held-beat enable-clear: 2000 edges of 21 queue gated clocks"
