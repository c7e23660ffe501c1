# TXS, the AV1 inter transform-partition search unit

TXS takes 16x16 blocks of 10-bit inter residuals, eight 11-bit samples per 128-bit beat, and
tries every transform size and kernel of the AV1 inter search: 16x16 with DCT_DCT and
ADST_ADST, each 8x8 quadrant and each 4x4 block with DCT_DCT, ADST_DCT, DCT_ADST and
ADST_ADST. Each candidate is transformed rows first, quantized with the frame's DC and AC steps,
priced in 1/512 bit from a cost table that firmware loads over AXI4-Lite, and the tree of least
distortion plus lambda times rate is returned on a 96-bit result port with the kernel of every
leaf. It is built as one flat ASAP7 macro with two SRAMs and five register files, at 943 ps
(releases 1.0, 1.1, 1.3, 1.4 and 1.4.1) and at 833 ps (release 1.2, the 1.2 GHz speed grade), and
most of its clock is gated off when it is idle. Release 1.3 gates every memory clock port as well,
release 1.4 puts release 1.3 into a die 19% smaller, and release 1.4.1 repairs release 1.4.

![Layout of release 1.4.1, the compact derivative](doc/txs_dense.png)

The routed layout of release 1.4.1, the compact derivative of the low-power part, 213.1 x 133.4
um: the queue SRAMs in the northwest, the transpose register files at the centre and the
node-cost file in the northeast, standard cells in grey, the M8 and M9 power mesh half
transparent, the clock trunks and H-trees of `clk` and `axi_clk` in yellow, entering at the
southwest corner, and the 37 spare groups in magenta. Residual pins are on the west edge, result
pins on the east and AXI4-Lite and scan on the south, in release 1.0's order. `make
readme-picture-dense` draws it from the derivative's DEF; the layouts of releases 1.3, 1.2 and
1.1 are in [doc/txs_lp.png](doc/txs_lp.png), [doc/txs_1200.png](doc/txs_1200.png) and
[doc/txs_eco.png](doc/txs_eco.png).

**Release 1.4.1, the repaired compact derivative (`txs_dense`), SIGNOFF PASS.** Release 1.4.1 is
commit df34b2d: release 1.4 with four repairs, laid out once more in release 1.4's outline, pin
plan and flow. The quantizer carries its squared error in 31 bits (`eco/txs_1_4_1.patch`, applied
after the patches of releases 1.1 and 1.3 to the derivative's own copy under `build/dense/src`), so
that a coefficient of exactly -32768 quantized with a step of 0 adds its 2^30 to the distortion,
and the locked bench's extremes run, which searches such a block under a set that was never loaded,
passes. The shift mode's constraints leave `scan_en` free, so that the clock reaches every gated
register and each chain link is timed for setup and hold at SS and FF. The sign-off command judges
power and IR drop over the full-load part of the workload run: 60.46 mW and a static drop of 1.83%
on VDD and 1.63% on VSS. The landing test synthesizes, places, early-checks and proves the
derivative's copy in its own outline. The transform engine's unit gate now stays at the tap nearest
the farthest of its memory gates' macro pins, since the new layout's tree otherwise clocked the top
transpose bank 72 ps late, and the residual input registers more than 40 um from their pins move to
their pins' height. It closes with +7.8 ps of setup slack at SS and +5.6 ps of hold slack at FF
over both modes and all corners, and draws 101.08 mW at full load in the project's power runs
(release 1.3: 101.86 mW), 84.50 mW of it in standard cells, 24.09 mW at quarter load and 1.478 mW
at idle. `make signoff` from a fresh clone of commit d2b5a01 (run r26), whose layout inputs are the
release commit's, rebuilt releases 1.0, 1.1 and 1.3 equal to the table of release checksums and the
derivative's layout byte for byte as in run r25, and the sign-off command passed every check of
`signoff/txs_dense.toml` with the release bars; the project's own checks and their self-tests, the
memory clock check and its self-test, the power judge and its self-test and the 1.4.1 hand-off
views passed too, but the hand-off read-back and its self-test failed on causes of their own
(`scan_en`, which the views of the functional mode can't carry, and release 1.4's list of explained
differences). The release commit mends both, and the two parts then passed on the same build. `make signoff` from a
fresh clone of the release commit df34b2d (run r27) then passed every part, the hand-off
read-back included, in 1 hour 30 minutes, with the derivative's DEF byte-identical to run r26's.
Releases 1.0 to 1.4 keep the fault of the step of 0, and their sign-off configurations list the
extremes run in `tb/pending`; they were signed off with the shift mode's gated registers untimed
and, in release 1.4, with power and IR drop averaged over the whole workload run.

**Release 1.4, the compact derivative of the low-power part (`txs_dense`), SIGNOFF PASS.**
Release 1.4 is commit c03515b: release 1.3's function, sources and memory clock gates in a 1.6:1
die of 213.138 x 133.380 um (28,428 um2, 19% smaller than release 1.0's 34,980 um2), chosen
from routed trials at 62, 65 and 68% starting utilization (run r21), closed at 943 ps (`clk`)
and 1886 ps (`axi_clk`) with release 1.0's ports and the order of its pins along each edge. At
TT with the memory outputs' activity it draws 99.80 mW at full load (release 1.3: 101.86 mW),
83.23 mW of it in standard cells (85.30 mW), 23.81 mW at quarter load and 1.460 mW at idle,
against release 1.1's 29.37 and 1.642 mW. `make signoff` from a fresh clone of that commit (run
r23) rebuilt releases 1.0, 1.1 and 1.3 and found their netlists, DEFs and SPEFs equal to the
table of release checksums, measured release 1.3's layout as the power reference, built the
derivative's layout, and the sign-off command passed every check of `signoff/txs_dense.toml`
with the release bars, its `frozen` check keeping release 1.0's ports and pin order; the
project's own checks and their self-tests, the memory clock check and its self-test, the power
judge and its self-test, and the read-back of the 1.4 hand-off views all passed, in 3 hours 3
minutes on a machine shared with other runs. Release 1.4.1 replaces it.

**Release 1.3, the low-power revision of the 1.06 GHz part (`txs_lp`), SIGNOFF PASS.** Release 1.3
is commit 91271a6: release 1.1's function with a clock gate on each of the twelve memory clock
ports, in a new layout closed at 943 ps (`clk`) and 1886 ps (`axi_clk`), in release 1.0's
outline with every pin at the same layer, shape and place and in the same order, so that it
drops into the slot of releases 1.0 and 1.1. At full load it draws 101.86 mW at TT with the
macros against release 1.1's 120.19 mW measured the same way (15.3% lower), and 85.30 mW in
standard cells against 87.36 mW (2.4% lower); quarter load and idle are lower too. `make
signoff` from a fresh clone of that commit (run r19) rebuilt the 1.0 layout and checked it against release 1.0's checksums, rebuilt release 1.1's
layout and measured it again as the baseline, built the revision's copy and layout, and the
sign-off command passed every check of `signoff/txs_lp.toml` with the release bars, its `frozen`
check keeping the rebuilt 1.0 layout's ports, pins, pin order and outline; the project's own
checks and their self-tests, the memory clock check over every bench run and its self-test, the
power against release 1.1 and the judge's self-test, and the read-back of the 1.3 hand-off views
all passed, in 94 minutes. No sign-off item is pending; what is open is listed below.

**Release 1.2, the 1.2 GHz speed grade (`txs_1200`), SIGNOFF PASS.** Release 1.2 is commit
b9723de: release 1.1's function in a new layout closed at 833 ps (`clk`) and 1666 ps
(`axi_clk`), in release 1.0's outline with every pin at the same layer, shape and place and in
the same order, so that it drops into the same slot of the transcoder's floorplan. `make
signoff` from a fresh clone of that commit (run r13) rebuilt the 1.0 layout and checked it
against release 1.0's checksums, built the grade's copy and layout, and the sign-off command
passed every check of `signoff/txs_1200.toml` with the release bars, its `frozen` check keeping
the rebuilt 1.0 layout's ports, pins, pin order and outline; the project's own checks and their
self-tests on the grade's layout, its power against the ratios and the energy budget, the SLVT
swap's self-test and the read-back of the 1.2 hand-off views all passed, in 88 minutes. No
retiming was needed. `make signoff-1.2` now repeats that run (release 1.3 made `make signoff`
its own).

**Release 1.1** is commit 70add3c, release 1.0 changed by a functional ECO on its
routed layout: the queue's unit clock gate opens only on an accepted beat (`resid_valid &
resid_ready`), and 51 groups of spare cells are in place for later metal-only changes. It was
signed off by `make signoff` from a fresh clone in run r10; release 1.2 changed files that its
build reads, so `make signoff-1.1` ran again from fresh clones of commit 7b6fdca (run r12) and of
release 1.2's commit b9723de (run r14), and passed every part both times with the same layout
and figures.

**Release 1.0** is commit 14dc256, signed off by `make signoff` from a fresh clone in
run r9. `make final` rebuilds its layout exactly (its netlist, LEF and SPEF equal run r9's in
runs r12, r13 and r14 and in release 1.3's run), and `make signoff-1.0` repeats its sign-off.

Release 1.3 changed files that the earlier releases' builds read: the clock tree scripts (a
branch for memory clock gates, which finds none in their netlists), the utilization check (an
optional second netlist), the power scripts (the memory outputs' activity, off unless asked
for) and the Makefile. `make signoff-1.0`, `make signoff-1.1` and `make signoff-1.2` ran from fresh
clones of release 1.3's commit 91271a6 (run r20), and each layout came out equal to the table of
release checksums. The sign-off command failed each of them on its `lock` check alone, since the
specification's lock gained the derivative's limits after that commit; every other check of the
command and every other part of the three targets passed (run r20). From a fresh clone of
release 1.4's commit c03515b, `make signoff-1.3` passed every part, the `lock` check included,
with releases 1.0, 1.1 and 1.3 equal to the table, and `make rebuild-check` rebuilt releases 1.0
to 1.3 equal to the table (run r24).

## RTL freeze

The RTL is frozen at commit 0343173. The outline was derived from that commit's synthesized
netlist (95,813 cells, 3,979 um2 of macros) at 54% starting utilization as a 1.6:1 rectangle,
and is fixed in `flow/config.mk`; the design plan, section Floorplan, gives the derivation.
From here on an RTL change needs a reason from a report, a review or a failing test. Release
1.1's one change, the queue gate's accept term, is a patch in `eco/` that make applies to a
copy, and its reason is run record r10, reason: a beat held on release 1.0's port kept the
queue's clock running. Release 1.2 uses release 1.1's sources unchanged: `make grade-sources`
applies the same patch to a copy under `build/grade`, and no retiming patch exists. Release
1.3's one change, a clock gate on each memory clock port inside the memory wrappers, is
`eco/txs_1_3.patch`, applied after release 1.1's patch to a copy under `build/lp` (`make
lp-sources`); its reason is run record r16, where the kit's memory views spend about 16 mW of
release 1.1's 120 mW on clock edges that neither read nor write.

## Targets and results

Figures of release 1.4.1 come from run r26 (`make signoff` from a fresh clone of commit
d2b5a01, with the hand-off read-back run again on the release commit df34b2d), and release 1.4's
from run r23. Figures of release 1.3 come from run r19 (`make
signoff` from a fresh clone of commit 91271a6), those of release 1.2 from run r13 (`make signoff` from a fresh clone of commit
b9723de), those of release 1.1 from run r10 (commit 70add3c, repeated in runs r12 and r14) and
those of release 1.0 from run r9. The run records are in `runs/`. Release 1.3's specification is
release 1.0's, with power targets of its own against release 1.1 and release 1.0's outline and
pins. Release 1.2's is release 1.0's at 833 and 1666 ps, with port budgets and the reset bound
at the same share of the period, an energy budget at full load, and release 1.0's outline and
pins.

| Target | Specification | Release 1.4.1 (r26) | Release 1.3 (r19) | Release 1.2 (r13) | Release 1.1 (r10) | Release 1.0 (r9) | From |
|---|---| --- |---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps (1.0, 1.1) or 833 ps (1.2), setup uncertainty 28 ps; 1.1 within 2 ps of 1.0 | worst setup slack +7.8 ps over both modes and all corners | worst setup slack +9.8 ps over both modes and all corners | worst setup slack +12.6 ps over both modes and all corners | +22.6 ps | +22.8 ps | sign-off `slack`, goal `setup_slack_ns` |
| Hold at FF | uncertainty 8 ps; 1.1 within 2 ps of 1.0 | worst hold slack +5.6 ps | worst hold slack +10.1 ps | worst hold slack +7.6 ps | +8.9 ps | +9.0 ps | sign-off `slack`, goal `hold_slack_ns` |
| AXI4-Lite clock | 1886 ps (1.0, 1.1) or 1666 ps (1.2), synchronous with clk | met in the same run | met in the same run | met in the same run | met | met | sign-off `slack` |
| Modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF, the shift mode with `scan_en` free, so that every gated register and chain link is timed | functional timed at SS, TT and FF; shift with `scan_en` held at 1, which left every gated register untimed | the same | the same | the same | sign-off `corners` |
| Port budgets | residual 424 ps, result 377 ps, AXI 850 ps, resets 943 ps; 1.2: 375, 333, 751 and 833 ps | met; port registers within 24 ps of the mean arrival | met; port registers within 16 ps of the mean arrival | met; port registers within 16 ps of the mean arrival | met, within 17 ps | the same | sign-off `sdc`, `clocks` |
| Clock insertion | at most 350 ps; 1.1 within 2 ps of 1.0 | 297.7 ps mean (sign-off); at SS the latest register at 319.1 ps (clk) and 322.8 ps (axi_clk), the latest macro clock pin at 307.2 ps (estimate) | 311.6 ps mean (sign-off); at SS the latest register at 343.6 ps (clk) and 334.9 ps (axi_clk), the latest macro clock pin at 325.2 ps (estimate), each behind its own memory gate | 318.4 ps mean (sign-off); at SS the latest register at 343.4 ps (clk) and 336.1 ps (axi_clk), the latest macro clock pin at 340.0 ps (estimate) | 311.2 ps; at SS the latest register at 330.3 ps (clk) and 329.9 ps (axi_clk), the latest macro clock pin at 334.9 ps (estimate) | 311.1 ps; 331.2, 329.9 and 335.8 ps | sign-off goal `clock_latency_ns`, `make clock-tree` |
| Clock skew | at most 80 ps; 1.1 within 2 ps of 1.0 | 44.3 ps (sign-off); 48.3 ps over every register and macro clock pin of clk at SS | 42.7 ps (sign-off); 45.9 ps over every register and macro clock pin of clk at SS | 38.1 ps (sign-off); 40.1 ps over every register and macro clock pin of clk at SS | 41.5 ps; 48.0 ps over every register and macro clock pin of clk at SS | 41.5 ps; 48.0 ps | sign-off goal `clock_skew_ns`, `make clock-tree` |
| Flops behind clock gates | at least 92% | 99.9% (13,494 of 13,503; the 37 spare flops exempted by name) | 99.9% (13,486 of 13,495; the 51 spare flops exempted by name) | 99.9% (13,486 of 13,495; the 51 spare flops exempted by name) | 99.9% (13,486 of 13,495; the 51 spare flops exempted by name) | 99.9% | `make gated-flops` |
| Power at TT, standard cells (with the macros, estimates) | idle at most 15% and quarter load 40% of full load; 1.1 within 1% of 1.0; 1.2 at most 103.8 mW at full load (87.34 mW x 943/833 + 5%) | full 84.50 mW (101.08), quarter 19.82 mW (24.09), idle 0.58 mW (1.48), with the memory outputs' activity; idle 0.7%, quarter 23.5%; the sign-off command's full-load power 60.46 mW, 30.39 mW of it in the cells | full 85.30 mW (101.86), quarter 20.14 mW (24.41), idle 0.70 mW (1.60), with the memory outputs' activity; idle 0.8%, quarter 23.6%; against release 1.1 measured the same way (87.36, 120.19; 20.65, 29.37; 0.74, 1.64 mW): standard cells -2.4% and total -15.3% at full load, quarter and idle totals lower | full 102.74 mW (139.69), quarter 24.05 mW (33.79), idle 0.83 mW (1.73); idle 0.8%, quarter 23.4%; 1.06 mW under the energy budget | full 87.34 mW (120.09), quarter 20.64 mW (29.35), idle 0.74 mW (1.64); idle 0.8%, quarter 23.6% | 87.34 (120.09), 20.64 (29.35), 0.74 (1.64) mW | `make dense-power`, `make grade-power`, `make eco-power`, `make power` |
| Power against release 1.1 | at TT with the memory outputs' activity, against release 1.1's layout measured the same way: total at full load at least 12% lower, standard cells at full load at least 1% lower, quarter-load and idle totals no higher | 1.4 and 1.4.1: full-load total and standard cells at most 1% over release 1.3 measured the same way (101.86, 85.30 mW): 101.08 mW (-0.8%) and 84.50 mW (-0.9%); quarter 24.09 against 29.37 mW, idle 1.478 against 1.642 mW | total 101.86 mW against 120.19 mW (-15.3%), standard cells 85.30 against 87.36 mW (-2.4%), quarter 24.41 against 29.37 mW, idle 1.600 against 1.642 mW | not measured so | the baseline: 87.36 mW (120.19), 20.65 mW (29.37), 0.74 mW (1.64) (run r16) | | `make lp-baseline lp-power`, `scripts/lp_power_judge.py`; 1.4: `make lp-reference dense-power`, `scripts/dense_power_judge.py` |
| Memory clock gating | an edge at each memory clock port exactly in the cycles that read or write through it | release 1.3's gates on the derivative's copy; 12 ports over the eleven bench runs: 449,739 accesses, each with its edge, and no edge without an access | 12 ports over the eleven bench runs: 447,939 accesses, each with its edge, and no edge without an access | no memory clock gates | no memory clock gates: an edge in every cycle of the unit's clock, 25% to 58% of them with an access in the workload run | the same as 1.1 | `make memory-clock`, `make memory-clock-selftest` |
| A beat held on the port while `resid_ready` is low | no queue gated clock edge after the unit has drained; standard cells within 15% of full load | 0 edges in all three cases on the derivative's copy (power of the held window not measured on its layout) | 0 edges in all three cases on the revision's copy (power of the held window not measured on its layout) | 0 edges in all three cases on the grade's copy (power of the held window not measured on the grade's layout) | 0 edges in all three cases; 0.48 mW (0.54%), 1.38 mW with the macros | 2,000 edges in 2,000 cycles in each case; 0.87 mW, 7.47 mW with the macros (reason run) | `make grade-gating`, `make eco-gating`, `make eco-power`, `make eco-reason` |
| Clock gating at idle | every unit's gate enables low within the interface specification's bound after it drains | the derivative's copy: all 563 enables within bound after 15 drain points and both resets; no gated clock edge in 3,000 idle cycles | all 563 enables within bound after 15 drain points and both resets; no gated clock edge in 3,000 idle cycles | all 551 enables within bound after 15 drain points and both resets; no gated clock edge in 3,000 idle cycles | the same | 14 drain points | `make grade-gating`, `make eco-gating`, `make gating` |
| SLVT cells | at most 28% | 0% (RVT and LVT only; 21,738 LVT of 100,120 cells) | 0% (RVT and LVT only; 21,483 LVT of 99,938 cells) | 0.14% (147 of 107,923 cells; 28,252 LVT) | 0% (RVT and LVT only) | 0% | `make vt-share` |
| Static IR drop | at most 3% per rail, macros at 3 and 1.5 mW | 1.83% (VDD), 1.63% (VSS), over the full-load window at the command's 60.46 mW | 1.59%, over the whole workload run | 2.64% | 2.38% | 2.38% (VDD), 2.25% (VSS) | sign-off `ir` |
| Block interval | at most 384 cycles | 320 cycles | 320 cycles | 320 cycles | 320 cycles | 320 cycles | bench, `test=workload` |
| Result latency | at most 512 cycles | 408 cycles | 408 cycles | 408 cycles | 408 cycles | 408 cycles | bench, every run |
| Results | bit-exact against the model | all eleven runs pass on the derivative's copy and both netlists, the extremes run's -32768 DC under a never-loaded set among them | all eleven runs pass on the revision's copy and both netlists; the locked bench's later extremes case fails (`tb/pending`) | all eleven runs pass on the grade's copy and both netlists, the bench's clock at 833 ps; the locked bench's later extremes case fails (`tb/pending`) | all eleven runs (the ten of 1.0 and `test=held`) pass on the patched RTL and both netlists; the locked bench's later extremes case fails (`tb/pending`) | ten runs; the locked bench's later extremes case fails (`tb/pending`) | sign-off `bench`, `gatesim` |
| Scan | eight chains, shift at 100 MHz | 7 x 1,541 flops on clk, 2,712 on axi_clk, stitched to the derivative's scan pins; every chain flushed | 7 x 1,539 to 1,540 flops on clk, 2,712 on axi_clk, stitched to release 1.0's scan pins; every chain flushed | 7 x 1,539 to 1,540 flops on clk, 2,712 on axi_clk, stitched to release 1.0's scan pins; every chain flushed | 7 x 1,539 to 1,540 flops on clk, 2,712 on axi_clk; every chain flushed | the same | `make scan-shift`, `make check-floorplan` |
| Outline | 1.6:1 from 54% starting utilization, die at most 34,980 um2; 1.2: release 1.0's outline, pins and pin order; 1.4: from at least 62% of release 1.3's netlist, die at most 29,800 um2, release 1.0's ports and pin order | 1.4 and 1.4.1: 1.6:1 from 65% starting utilization of release 1.3's netlist, die at most 29,800 um2: 213.138 x 133.380 um (28,428.3 um2, 1.598:1), ports and pin order of release 1.0; rows 67.6% full, 63.9% cell utilization with the spares | release 1.0's: die 34,979.5 um2, every port, pin shape and place and the pin order kept; 50.3% cell utilization with the spares; starting utilization 53.9% of release 1.0's netlist (52.5% of the revision's own) | release 1.0's: die 236.412 x 147.960 um (34,979.5 um2), every port, pin shape and place and the pin order kept; 53.3% cell utilization with the spares; starting utilization 53.9% of release 1.0's netlist (54.7% of the grade's own) | die 34,979.5 um2, 52.3% cell utilization with the spares | 52.0% | sign-off `frozen` (1.2, 1.4) and goal `die_area_um2`, `make dense-outline`, `make utilization` |
| ECO | the 1.0 layout rebuilt exactly; no 1.0 cell moved; only the changed nets routed | (a new layout) | (a new layout) | (a new layout) | netlist, LEF and SPEF equal r9's; 0 cells moved, 7 swept, 631 added (6 of the cone, 13 buffers that isolate the kept nets, 612 spares); 146 nets routed (20 changed, 120 new, 6 removed), 115,679 held | | `make eco`, sign-off `frozen` and its goals |
| Spare cells | release 1.1's groups, one a 25 x 25 um tile, fixed, off the tree and chains | 37 groups of 12 cells (444), one a 25 x 25 um tile | 51 groups of 12 cells (612), as in release 1.2 | 51 groups of 12 cells (612), placed before the cells, 51 spare flops passed over by the stitch and exempted by the checks | 51 groups of 12 | none | `make grade-final`, `make check-floorplan`, `make gated-flops` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes; 1.1 and 1.2 with the spare list | written and read back: every port within 5 ps of the routed block or explained (2 explained), LEF as the layout; `scan_en` not judged (no arc in the functional views) | written and read back: every port within 5 ps of the routed block or explained (10 explained), LEF as the layout | written and read back: every port within 5 ps of the routed block or explained (2 explained), LEF as the layout | written and read back | the same, without the spare list | `make dense-handoff`, `make grade-handoff`, `make eco-handoff` |
| Size | about 96,000 after synthesis and 107,000 placed (the plan's corrected figure) | 90,116 after synthesis, 100,120 placed, 444 of them spares | 89,651 after synthesis, 99,938 placed, 612 of them spares | 96,780 after synthesis, 107,923 placed, 612 of them spares | 107,267 placed, 612 of them spares | 95,530 after synthesis, 106,643 placed | sign-off `size` and its placed-cell figure |

The core is 33,338 um2 and the die 34,980 um2. The design is about twice the specification's
estimate, because the two transforms each take a beat of any size and kernel every cycle; the
plan's section Size corrects the planned size to the first synthesis and gives each unit's
cells and flops. This is a corrected estimate, not a miss.

## What is closed and what is open

Closed: release 1.4.1, the repair of the compact derivative, as signed off in runs r26 and r27: the
quantizer's 31-bit squared error on the derivative's own copy with the locked bench's extremes
run, the shift mode timed with `scan_en` free in every sign-off configuration and hand-off, power
and IR drop over the full-load window with the command's power set beside the project's, the
landing test on the derivative's copy to placement, equivalence and the own checks, the unit
gate's tap and the residual inputs' reach of the new layout, and the two layouts that were not
taken (run r25). Release 1.0 as signed off in run r9; release 1.1 as signed off in run r10 and
again in runs r12 and r14; release 1.2, the 1.2 GHz speed grade, as signed off in run r13; release
1.3, the low-power revision, as signed off in run r19; and release 1.4, the compact derivative:
the reference builds of every earlier release with the table of release checksums and the
rebuild check with its self-test (run r20), `make signoff-1.3` and `make rebuild-check` from a
fresh clone of release 1.4's commit (run r24), the outline derivation from release 1.3's netlist,
the three outline trials routed, timed and measured at idle (run r21), the derivative's
configuration with its pin plan, macro placement, residual-input step, unit gates kept beside
their memory gates and delay cells for hold (run r22), the utilization and floorplan checks
reading the level's own configuration, the residual wire check, the power judge against release
1.3 and release 1.1 with its self-test, the sign-off configuration with its frozen table, goals
and five faults, the hand-off views with their read-back, and the four cases of the review of the
release 1.4 plan (design review, section Review of the release 1.4 compact-derivative plan).

Open:

- releases 1.0 to 1.4 keep the fault of the step of 0: their sign-off configurations list the
  locked bench's extremes run in `tb/pending` (bench, coverage, mutants and gatesim), so their
  sign-off targets now end in SIGNOFF OPEN without `--release` and fail with it. They were not
  run again here. Releases 1.0 to 1.4 were also signed off with the shift mode's gated registers
  untimed (their configurations now time them, on layouts that were not judged again), and
  release 1.4 with power and IR drop averaged over the whole workload run;
- the earlier releases' sign-off targets from release 1.3's commit (run r20) fail the sign-off
  command's `lock` check, because the specification's lock gained the derivative's limits after
  that commit; every other check and part of those targets passed (run r20, where `make
  signoff-1.1` ran to its end at its fourth start, after two runs stopped with their build
  machines and one by a stop meant for another run).

No sign-off item of release 1.4.1 is pending. `tb/pending` lists the extremes run for the
earlier releases' configurations only, and `signoff/pending` does not exist at this commit.

Weaknesses found along the way and left as they are:

- the locked bench's new case covers the DC of a 4x4 candidate. The same fault in an AC
  coefficient (an 8x8 DCT_ADST candidate with AC_STEP never written) takes the same lane output
  and is mended with it, but no bench of the project runs it;
- the sign-off command's full-load power (60.46 mW) and the project's (101.08 mW) differ, since the
  project's power runs propagate activity through the logic where the command simulates every
  pin. The drop limit is judged at the command's power; scaled to the project's figure, the
  drop would be 3.05% on VDD. Neither counts glitches;
- the landing test no longer runs the earlier releases' function checks or release 1.0's layout
  to placement; `make function` and the other release targets still do;
- the derivative's outline trials did not reach zero global-route overflow (1 to 19 gcell edges
  on M6 after the repairs); all three were routed in detail with no violation, so the plan's gate
  for detailed routing was passed over rather than met (run r21);
- 65 of the derivative's 130 residual input paths run longer than in release 1.3, though the
  longest, which the check judges, is 44.0 um against release 1.3's 68.1 um;
- the derivative's SRAM selects meet setup at their memory gates with 78.7 and 41.1 ps, and the
  queue's unit gate, kept at the northwest tap beside the SRAM gates, with 28.7 ps;
- release 1.4.1 keeps 5.6 ps of hold slack at FF and 7.8 ps of setup slack at SS, and its
  shift mode's worst hold is the same 5.6 ps. Timed with an ideal input edge, as the Liberty
  views are, the residual inputs keep 0.8 ps of hold at FF (`resid_data[10]`), where release 1.4
  kept 18.9 ps;
- the derivative's hold repair uses the kit's delay cells (3,901 of them), which the earlier
  releases bar; the idle saving they bring (0.19 mW in the queue) rests on the bench's random
  residual data while `resid_valid` is low;

- release 1.3's idle total is 2.6% under release 1.1's (1.600 against 1.642 mW). At idle the
  free-running top of the clock tree and the residual input path, on which the bench drives
  random data with `resid_valid` low, make up most of the standard cells' share, and both moved
  by up to 0.1 mW from layout to layout in run r17: the layout with -30 ps of synthesis margin
  came out 0.003 mW over the bar. A layout change can cost this margin;
- release 1.3's macro saving (16.6 mW at full load) rests on the kit's memory views, which
  charge every clock edge the same energy, enabled or not; a compiled memory charges a
  deselected edge far less, so with compiled memories most of it would not appear;
- release 1.3 keeps 6.4 ps of the 350 ps insertion limit at its latest register (343.6 ps at
  SS), and 9.8 ps of setup and 10.1 ps of hold slack;
- the revision's flow prints its power estimates from the kit's memory views, on which the
  memory outputs' activity does not propagate, and its recovery lines begin with `SLVT`, from
  the report procedure shared with the speed grade; the judged figures come from the power runs;
- the memory clock check counts in the cycles of each wrapper's own clock, so an access while
  the unit's clock is stopped would be seen neither by the memory nor by the check; it works on
  the zero-delay RTL and copy only;

- the grade closes with little margin: setup +12.6 ps at SS and hold +7.6 ps at FF at 833 ps,
  standard cells at full load 102.74 mW against the 103.8 mW budget, and clock insertion at
  SS 343.4 ps at the latest register against 350 ps, measured without the 5% OCV derate. The
  residual inputs' hold at FF, timed without a port driver as the views are, leaves 5.5 ps;
- the grade's SLVT swap has almost nothing left to do: the placed swap took 619 cells to SLVT,
  the tree and routing repairs later resized most of them (147 remain), and the routed swap
  found no failing path. Its hold guard is exercised only by its self-test, which plants an
  SLVT launch flop and gate on the worst FF hold path;
- the grade's flow reads its own figures with its own extraction and the typical corner it
  loads: after routing it reads hold at FF 2.0 ps more hopeful than the sign-off command (+9.6
  against +7.6 ps) and full-load power 0.26 mW lower than the project's power run (102.48
  against 102.74 mW), so the swap's and the recovery's bars stand a little further from the
  limits than they read;
- the grade's own synthesized netlist fills release 1.0's outline to 54.7% starting
  utilization; the utilization check judges the outline against release 1.0's netlist, from
  which it was made (53.9%);
- the mutation checks of the ECO and grade configurations leave the same five survivors. One
  holds a quantizer lane's stage gate enable high; it changes no port, and the command's bench may only use the
  ports, so the project's clock-gating bench catches it instead, which the command's `faults`
  check confirms. One drops the `meta_strobe` term from the queue's unit enable, which changes
  nothing: in the cycle after a final beat is framed, the write of that beat or the beat
  waiting in the buffer already holds the gate open. The other three change no output either:
  a comparison bit that cannot alter its result, a reset of a pipeline state that a reset of
  the specified length makes redundant, and a sum bit below the bits that the cost uses;
- the ECO cone lies across about 40 um near the queue's registers, in sites that filler left
  free, so the enable path into the queue's unit gate has +54.4 ps of setup slack at SS
  against +112.4 ps in release 1.0 (not the worst path), and `resid_valid`'s setup slack at
  its pin fell from 130.5 to 72.5 ps at SS. `resid_ready` leaves 7.8 ps less and
  `result_valid` 4.1 ps less than in release 1.0, every other port within 2.1 ps;
- the spare flops are on no clock tree or scan chain, so a metal-only change that uses one
  must take its clock from a nearby leaf net and check its skew and hold;
- the power figures propagate activity through the logic from register and gate activity,
  without glitches, and in releases 1.0 to 1.2 the nets from the memories' read data carry
  none (release 1.3's runs and its baseline take it from the bench), so the full-load figure
  is an estimate. The macros' power comes from the kit's typical placeholder views and is well
  above the 13.5 mW that the IR-drop budget
  assumes for them;
- the macros have only typical timing views, so every macro path and the macro clock pins'
  share of the insertion figures are estimates, with a 10% derate on the macro paths;
- in release 1.1, clock insertion at SS has little margin: 330.3 ps at the latest register and
  334.9 ps at the latest macro clock pin against 350 ps, measured without the 5% OCV derate;
- release 1.1's hold margin is 8.9 ps at FF with the specification's port driver, and less
  with an ideal input edge, as the Liberty models are timed, at the residual port and the scan
  inputs;
- the read-back of the hand-off views finds ports whose Liberty slack differs from the routed
  block's by more than 5 ps, all on the pessimistic side and explained in the integration
  notes, and it does not compare the reset inputs, whose bound has no Liberty form;
- the scan shift simulation sees each chain's length, continuity, inversion, clocking and
  scan enable, not the order of flops inside a chain, and runs without delays (shift timing is
  the sign-off command's shift mode).

## Building and testing

The landing test, which `.ci/run` calls, is:

    make -j2 test

It judges the delivered release, 1.4.1. It first writes the derivative's copy of the sources
(`make dense-sources`: release 1.1's, release 1.3's and release 1.4.1's patches in turn) and
release 1.3's copy, then runs two jobs side by side. One runs the sign-off command's lock,
design, bench, coverage and mutants checks of `signoff/txs_dense.toml` on the copy and the
clock-gating bench on it (`make dense-function`). The other (`make dense-layout-checks`) runs
the model self-test, synthesizes release 1.3's copy (its netlist is the one the outline was
made from, which the utilization check reads) and the derivative's copy, and places the
derivative in its own outline with release 1.0's pins from the committed table
`flow/pins_release_1_0.txt` and its macro placement, memory clock gates and recovery steps. It
then runs the early sign-off check on the placed DEF, proves the placed netlist equal to the
copy, and runs the project's own checks on the placed layout with their self-tests
(floorplan and scan plan, utilization, the four-state reset simulation, the gated-flop and SLVT
shares, the power ratio script). The planted faults, the routed layout and everything after it
are judged by `make signoff`. The earlier releases' function checks (`make function`, `make
eco-function`, `make grade-function`, `make lp-function`) and release 1.0's layout to placement
(`make layout-checks`) are no longer part of it.

`make signoff` builds and judges release 1.4.1 from a clean build: the 1.0 layout (`make final`),
release 1.1's ECO layout with the check of the 1.0 rebuild against run record r9 (`make
eco-sources eco`), release 1.1 measured with the memory outputs' activity (`make lp-baseline`),
release 1.3's copy and layout (`make lp-sources lp-final`), release 1.3's layout checked against
the table of release checksums and measured as the power reference (`make lp-reference`), the
derivative's copy and layout (`make dense-sources dense-final`), releases 1.0, 1.1 and 1.3
compared with the table, the committed pin table compared with the rebuilt 1.0 layout's (`make
dense-pin-table-check`), the sign-off command on `signoff/txs_dense.toml` with the release bars,
the own checks and their self-tests on the derivative's layout with the residual wire check
(`make dense-checks dense-checks-selftest`), the memory gates' figures (`make
dense-gate-figures`), the memory clock check on the derivative's copy and its self-test with the
derivative's planted faults (`make dense-memory-clock`, `make memory-clock-selftest
MEMCLK_KIND=dense`), its power with the ratios and the judge against release 1.3 and the
baseline and their self-tests (`make dense-power dense-power-selftest`), and the 1.4.1 hand-off
views with their read-back (`make dense-handoff`, then `handoff-check` and
`handoff-check-selftest` on them); every part runs, and the target names the parts that failed.
`make signoff-1.3` repeats release 1.3's sign-off (the steps above up to release 1.3's layout,
the command on `signoff/txs_lp.toml`, its checks, memory clock check, power against release 1.1
and hand-off). `make rebuild-check` rebuilds releases 1.0 to 1.3 in an empty build folder and
compares each one's netlist, DEF and SPEF with `runs/release_checksums.csv`, which
`scripts/release_checksums.py` writes; `make rebuild-check-selftest` plants differences in copies
and must see each one fail. `make signoff-1.2` repeats release 1.2's sign-off
(the 1.0 layout, the grade's layout, the command on `signoff/txs_1200.toml`, its checks, power,
swap self-test and hand-off), `make signoff-1.1` release 1.1's (the 1.0 layout, the ECO stage,
the command on `signoff/txs_eco.toml`, its own checks, power, self-tests, reason run and
hand-off), and `make signoff-1.0` release 1.0's on the rebuilt 1.0 layout.

Other targets: `make bench`, `make units` and `make gating` (simulation), `make eco-bench`,
`make eco-gating` and `make eco-gating-base` (the patched benches, the last on the 1.0 RTL),
`make grade-gating` and `make lp-gating` (the clock-gating bench on the grade's and the
revision's copies), `make lp-bench` (every bench run on the revision's copy), `make lp-place`,
`make lp-place-figures`, `make lp-cts` and `make lp-cts-figures` (the revision to placement and
to its clock tree, with their figures), `make synth`, `make
floorplan`, `make place`, `make early`, `make equiv`, `make final` (clock tree, routing with its
ECO stage, GDS), `make grade-place` and `make grade-place-figures` (the grade to placement, and
its figures before and after the swap), `make dense-outline` (the derivative's outlines from release 1.3's
netlist), `make dense-grt DENSE_TRIAL=65` and the other trial targets (`dense-trial-figures`,
`dense-trial-timing`, `dense-trial-idle`), `make dense-place` and `make dense-place-figures`,
`make dense-sources`, `make dense-gating` and `make dense-memory-clock` (the derivative's copy,
its clock-gating bench and memory clock check), `make dense-pin-table` and `make
dense-pin-table-check` (release 1.0's pin table written again from the rebuilt 1.0 layout, or
compared with it), `make dense-layout-checks` (the landing test's layout part), `make checks` and `make checks-selftest` (the own checks
on the final 1.0 layout), `make power`, `make handoff`, `make handoff-check` and `make
handoff-check-selftest` (release 1.0's views), `make readme-picture`, `make
readme-picture-eco`, `make readme-picture-grade`, `make readme-picture-lp` and `make readme-picture-dense`.

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/txs.toml` (release 1.0),
  `signoff/txs_eco.toml` (release 1.1), `signoff/txs_1200.toml` (release 1.2) and
  `signoff/txs_lp.toml` (release 1.3) and `signoff/txs_dense.toml` (releases 1.4 and 1.4.1);
- the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  with their versions and the step each runs;
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator 5, Python 3,
  GNU patch and ImageMagick.

Build products go to `build/`, which starts empty. With an empty home folder, `.ci/run` and the
landing test on the delivered release took 17 minutes on 15 cores from a fresh clone of commit
f8ebe5b, beside a whole sign-off run (run r25), and 14.5 minutes from a fresh clone of commit
17760ca beside release 1.4.1's run (run r27). `make signoff` from a fresh clone of release 1.4.1's
commit df34b2d took 1 hour 30 minutes (run r27), from commit d2b5a01 1 hour 31 minutes (run
r26), and from release 1.4's commit c03515b 3 hours 3
minutes on a machine shared with two other sign-off targets (run r23); release 1.3's took 94
minutes alone (run r19). `make signoff-1.2` from a fresh clone of commit b9723de
took 88 minutes (run r13, then named `make signoff`); `make signoff-1.1` from fresh clones of
commits 7b6fdca and b9723de took 104 and 91 minutes (runs r12 and r14).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model package and its self-test |
| `tb/` | top testbench, clock-gating bench, four-state reset bench, unit benches, macro and cell models |
| `eco/` | release 1.1's patch of the RTL, testbench and interface specification, release 1.3's patch of the memory wrappers, release 1.4.1's patch of the quantizer's squared error, and the design descriptions of the patched copies |
| `grade/` | the design description of release 1.2, the 1.2 GHz speed grade |
| `tests/` | inputs of the project's own checks, the memory clock check's monitor, and the planted faults of the sign-off command's `faults` check |
| `constraints/` | timing constraints by mode, release 1.0's and the speed grade's mode files |
| `flow/` | flow settings and layout scripts |
| `signoff/` | sign-off configuration and locked limits, and the pending items while any are open |
| `scripts/` | the project's own checks |
| `tools/` | make recipes and scripts that name the tools |
| `runs/` | table of runs and a record of each run that decided something |
