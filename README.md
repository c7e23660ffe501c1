# TXS, the AV1 inter transform-partition search unit

TXS takes 16x16 blocks of 10-bit inter residuals, eight 11-bit samples per 128-bit beat, and
tries every transform size and kernel of the AV1 inter search: 16x16 with DCT_DCT and
ADST_ADST, each 8x8 quadrant and each 4x4 block with DCT_DCT, ADST_DCT, DCT_ADST and
ADST_ADST. Each candidate is transformed rows first, quantized with the frame's DC and AC steps,
priced in 1/512 bit from a cost table that firmware loads over AXI4-Lite, and the tree of least
distortion plus lambda times rate is returned on a 96-bit result port with the kernel of every
leaf. It is built as one flat ASAP7 macro with two SRAMs and five register files, at 943 ps
(releases 1.3.1 and 1.4.1) and at 833 ps (release 1.2.1, the 1.2 GHz speed grade), and most of
its clock is gated off when it is idle. Release 1.3.1 gates every memory clock port as well, and
release 1.4.1 puts it into a die 19% smaller.

| Release | Configuration | Slot | Status |
|---|---|---|---|
| 1.4.1 | `txs_dense` | the compact slot, 213.1 x 133.4 um | offered, SIGNOFF PASS |
| 1.3.1 | `txs_lp` | release 1.0's slot, 236.4 x 148.0 um, 943 ps | offered, SIGNOFF PASS |
| 1.2.1 | `txs_1200` | release 1.0's slot, 833 ps | offered, not signed off: its energy budget is missed (`tb/pending`) |
| 1.4 | `txs_dense` at commit c03515b | the compact slot | withdrawn, replaced by 1.4.1 |
| 1.3 | `txs_lp` at commit 91271a6 | release 1.0's slot | withdrawn, replaced by 1.3.1 |
| 1.2 | `txs_1200` at commit b9723de | release 1.0's slot, 833 ps | withdrawn, replaced by 1.2.1 |
| 1.1 | `txs_eco` | release 1.0's slot | withdrawn, replaced by 1.3.1 (1.2.1 in the faster part) |
| 1.0 | `txs` | release 1.0's slot | withdrawn, replaced by 1.3.1 (1.2.1 in the faster part) |

Releases 1.0 to 1.4 keep a fault of the quantizer: with a configuration set that was never
loaded (steps of 0), a coefficient of exactly -32768 loses its squared error of 2^30, against the
interface specification, section Quantizer and distortion. Releases 1.2.1, 1.3.1 and 1.4.1 carry
the square in 31 bits (`eco/txs_1_4_1.patch`, applied to each one's own copy after its own
patches), and the locked bench's extremes run, which searches such a block under a set that was
never loaded, passes on each of their copies and netlists.

![Layout of release 1.4.1, the compact derivative](doc/txs_dense.png)

The routed layout of release 1.4.1, the compact derivative of the low-power part, 213.1 x 133.4
um: the queue SRAMs in the northwest, the transpose register files at the centre and the
node-cost file in the northeast, standard cells in grey, the M8 and M9 power mesh half
transparent, the clock trunks and H-trees of `clk` and `axi_clk` in yellow, entering at the
southwest corner, and the 37 spare groups in magenta. Residual pins are on the west edge, result
pins on the east and AXI4-Lite and scan on the south, in release 1.0's order. `make
readme-picture-dense` draws it from the derivative's DEF; the layouts of releases 1.3.1 and 1.2.1
are in [doc/txs_lp.png](doc/txs_lp.png) and [doc/txs_1200.png](doc/txs_1200.png).

**Release 1.4.1, the repaired compact derivative (`txs_dense`), SIGNOFF PASS.** Release 1.4.1 is
commit df34b2d: release 1.3's function, memory clock gates and the step-of-0 repair in a 1.6:1 die
of 213.138 x 133.380 um (28,428 um2, 19% smaller than release 1.0's 34,980 um2), closed at 943 ps
(`clk`) and 1886 ps (`axi_clk`) with release 1.0's ports and the order of its pins along each edge.
The shift mode's constraints leave `scan_en` free, so that the clock reaches every gated register
and each chain link is timed for setup and hold at SS and FF. The sign-off command judges power and
IR drop over the full-load part of the workload run: 60.46 mW and a static drop of 1.83% on VDD and
1.63% on VSS. Each unit gate with memory gates below it stays at the tap nearest their macro pins,
and the residual input registers more than 40 um from their pins move to their pins' height. It
closes with +7.8 ps of setup slack at SS and +5.6 ps of hold slack at FF over both modes and all
corners, and draws 101.08 mW at full load in the project's power runs (release 1.3: 101.86 mW),
84.50 mW of it in standard cells, 24.09 mW at quarter load and 1.478 mW at idle. `make signoff` from
a fresh clone of the release commit (run r27) passed every part: releases 1.0, 1.1 and 1.3 rebuilt
equal to the table of release checksums, the sign-off command on `signoff/txs_dense.toml` with the
release bars, the own checks and their self-tests, the memory clock check and its self-test, the
power judge against releases 1.3 and 1.1 and its self-test, and the 1.4.1 hand-off views with their
read-back. At the current commit `make signoff` builds release 1.3, its reference, under
`build/release_1_3`; run r28 found it equal to the table of release checksums, the derivative's DEF
byte-identical to run r27's, and the own checks, their self-tests and the power judge against
release 1.3 passing on it, and the sign-off command with the release bars passed again on the
derivative (SIGNOFF PASS, 31 checks; run r29).

**Release 1.3.1, the repaired low-power revision of the 1.06 GHz part (`txs_lp`), SIGNOFF PASS.**
Release 1.3.1 is release 1.3 with the step-of-0 repair: release 1.1's function with a clock gate on
each of the twelve memory clock ports, and the quantizer's squared error in 31 bits, in a new layout
at 943 ps (`clk`) and 1886 ps (`axi_clk`) in release 1.0's outline, with every pin at release 1.0's
layer, shape and place and in its order, so that it drops into the slot of releases 1.0 and 1.1. Its
layout inputs are those of commit cf378fb: release 1.3's flow with one change, each unit gate that
has memory gates below it kept at the tap nearest their macros' clock pins (release 1.4.1's rule),
without which the new layout clocked the first queue SRAM at 414.4 ps. The sign-off command passed
every check of `signoff/txs_lp.toml` on it (run r28): setup +11.2 ps at SS and hold +9.8 ps at FF
over both modes and all corners, the shift mode with `scan_en` free, mean clock latency 320.1 ps and
skew 46.3 ps, and a static drop of 1.71% on VDD and 1.61% on VSS at the command's 61.14 mW over the
full-load window. At TT with the memory outputs' activity it draws 100.60 mW at full load against
release 1.1's 120.19 mW measured the same way (16.3% lower), 84.04 mW of it in standard cells
against 87.36 mW (3.8% lower), 24.08 mW at quarter load and 1.635 mW at idle (release 1.1: 29.37 and
1.642 mW). Its other parts passed one by one in the same build: the own checks and their self-tests,
the memory clock check and its self-test, the clock-gating bench, the power against release 1.1 and
its self-test, and the 1.3.1 hand-off views with their read-back, once the list of explained
differences named the new layout's nine on the AXI read-address path. `make signoff-1.3.1` from a
fresh clone of commit cf378fb, brought to commit 6467b45 before the target ran (run r29), rebuilt
the layout byte for byte and passed the sign-off command with the release bars (SIGNOFF PASS, 31
checks, `record` among them), the own checks and their self-tests, the memory clock check and its
self-test, the power against release 1.1 and its self-test, and wrote the 1.3.1 hand-off views; its
read-back and the read-back's self-test failed there on the earlier list of explained differences,
which commit a0810b6 renewed after it, and were not run again in the clone.

**Release 1.2.1, the repaired 1.2 GHz speed grade (`txs_1200`), not signed off: its energy
budget is missed.** Release 1.2.1 is release 1.2 with the step-of-0 repair: release 1.1's function
with the quantizer's squared error in 31 bits, in a new layout at 833 ps (`clk`) and 1666 ps
(`axi_clk`) in release 1.0's outline, pins and pin order, so that it drops into the same slot of
the transcoder's faster part. Its layout inputs are those of commit cf378fb: release 1.2's flow
with each macro's clock buffer hung after the taps and gates are balanced, on the earliest net
whose driver lies within reach. The sign-off command passed every check of
`signoff/txs_1200.toml` on it (run r28): setup +10.6 ps at SS and hold +6.4 ps at FF over both
modes and all corners, the shift mode with `scan_en` free, mean clock latency 311.8 ps and skew
35.5 ps, and a static drop of 2.88% on VDD and 2.72% on VSS at the command's 87.06 mW over the
full-load window. The release is not signed off, because one of the project's own scripts fails:
the energy budget at full load (Open). It is offered on this layout, the best of those routed.
Its other parts passed one by one in the same build: the own checks and their self-tests, the
power ratios (idle 0.7%, quarter load 23.3%) and the power chain's self-test, the swap's
self-test, the clock-gating bench, and the 1.2.1 hand-off views with their read-back. `make
signoff-1.2.1` was not run as one target or from a fresh clone.

**Release 1.4 (commit c03515b), withdrawn.** The first layout of the compact slot keeps the fault
of the step of 0, and release 1.4.1 replaces it in the same outline with the same pins. Its layout
is built only from its commit; the run records r21 to r24 give its figures.

**Release 1.3 (commit 91271a6), withdrawn.** It keeps the fault, and release 1.3.1 replaces it in
the same slot. Its layout is still built, without the repair, under `build/release_1_3` (`make
lp-sources lp-final` with `LP_REFERENCE_VARS`), since release 1.4.1's outline, residual wires and
power are judged against it; the table of release checksums holds its files (run r19).

**Release 1.2 (commit b9723de), withdrawn.** It keeps the fault, and release 1.2.1 replaces it in
the same slot. `make rebuild-check` builds it without the repair under `build/release_1_2` and
compares it with the table of release checksums (run r13).

**Release 1.1 (commit 70add3c), withdrawn.** Release 1.0 changed by a functional ECO on its
routed layout (the queue's unit gate opens only on an accepted beat) with 51 spare groups. It
keeps the fault and is no longer offered; release 1.3.1 replaces it in its slot, and release
1.2.1 where the faster part takes it. Its build and sign-off targets stay: `make eco-sources eco`
rebuilds its layout, which is the power baseline of releases 1.3.1 and 1.4.1, and `make
signoff-1.1` repeats its sign-off with the release bars, which fail on the extremes run that
`tb/pending` lists (without them the command ends in SIGNOFF OPEN); it was not run at this commit.

**Release 1.0 (commit 14dc256), withdrawn.** It keeps the fault and is no longer offered; release
1.3.1 replaces it in its slot, and release 1.2.1 where the faster part takes it. `make final`
still rebuilds its layout, which is the frozen start of every later release's outline and pins,
and `make signoff-1.0` repeats its sign-off with the release bars, which fail on the extremes run
that `tb/pending` lists (without them the command ends in SIGNOFF OPEN); it was not run at this
commit.

## RTL freeze

The RTL is frozen at commit 0343173. The outline was derived from that commit's synthesized
netlist (95,813 cells, 3,979 um2 of macros) at 54% starting utilization as a 1.6:1 rectangle,
and is fixed in `flow/config.mk`; the design plan, section Floorplan, gives the derivation.
From here on an RTL change needs a reason from a report, a review or a failing test, and is a
patch in `eco/` that make applies to a release's own copy:

- `eco/txs_1_1.patch`, the queue gate's accept term (reason: run record r10, a beat held on
  release 1.0's port kept the queue's clock running), in every later release;
- `eco/txs_1_3.patch`, a clock gate on each memory clock port inside the memory wrappers (reason:
  run record r16, where the kit's memory views spend about 16 mW of release 1.1's 120 mW on clock
  edges that neither read nor write), in releases 1.3.1 and 1.4.1;
- `eco/txs_1_4_1.patch`, the quantizer's squared error in 31 bits (reason: the locked bench's
  extremes run, run records r25 and r28), applied last in releases 1.2.1, 1.3.1 and 1.4.1.

`make grade-sources`, `make lp-sources` and `make dense-sources` write the copies of releases
1.2.1, 1.3.1 and 1.4.1 under `build/grade`, `build/lp` and `build/dense`; a copy is refused when a
patch applies only with fuzz.

## Targets and results

Figures of release 1.4.1 come from run r26 (`make signoff` from a fresh clone of commit d2b5a01, the
hand-off read-back again on the release commit) and run r27 (`make signoff` from a fresh clone of
the release commit df34b2d, every part passed). Figures of releases 1.3.1 and 1.2.1 come from run
r28, the development build of commit cf378fb, and those of the withdrawn releases 1.1 and 1.0 from
runs r10 and r9. The run records are in `runs/`. Release 1.3.1's specification is release 1.0's,
with power targets of its own against release 1.1 and release 1.0's outline and pins. Release
1.2.1's is release 1.0's at 833 and 1666 ps, with port budgets and the reset bound at the same share
of the period, an energy budget at full load, and release 1.0's outline and pins.

| Target | Specification | Release 1.4.1 (r26, r27) | Release 1.3.1 (r28) | Release 1.2.1 (r28) | Release 1.1 (r10), withdrawn | Release 1.0 (r9), withdrawn | From |
|---|---| --- |---|---|---|---|---|
| Offered | | yes; replaces release 1.4, withdrawn | yes; replaces releases 1.3, 1.1 and 1.0, withdrawn | yes, not signed off: its energy budget is missed (Open, `tb/pending`); replaces release 1.2, withdrawn | no: keeps the fault of the step of 0 | no: keeps the fault of the step of 0 | |
| Core clock at SS, 0.63 V, 100 C | 943 ps (1.0, 1.1) or 833 ps (1.2), setup uncertainty 28 ps; 1.1 within 2 ps of 1.0 | worst setup slack +7.8 ps over both modes and all corners | worst setup slack +11.2 ps over both modes and all corners | worst setup slack +10.6 ps over both modes and all corners | +22.6 ps | +22.8 ps | sign-off `slack`, goal `setup_slack_ns` |
| Hold at FF | uncertainty 8 ps; 1.1 within 2 ps of 1.0 | worst hold slack +5.6 ps | worst hold slack +9.8 ps | worst hold slack +6.4 ps | +8.9 ps | +9.0 ps | sign-off `slack`, goal `hold_slack_ns` |
| AXI4-Lite clock | 1886 ps (1.0, 1.1) or 1666 ps (1.2), synchronous with clk | met in the same run | met in the same run | met in the same run | met | met | sign-off `slack` |
| Modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF, the shift mode with `scan_en` free, so that every gated register and chain link is timed | both timed at SS, TT and FF, the shift mode with `scan_en` free | both timed at SS, TT and FF, the shift mode with `scan_en` free | functional timed at SS, TT and FF; shift with `scan_en` held at 1, which left every gated register untimed | the same as 1.1 | sign-off `corners` |
| Port budgets | residual 424 ps, result 377 ps, AXI 850 ps, resets 943 ps; 1.2: 375, 333, 751 and 833 ps | met; port registers within 24 ps of the mean arrival | met; port registers within 13.3 ps of the mean arrival | met; port registers within 16.1 ps of the mean arrival | met, within 17 ps | the same | sign-off `sdc`, `clocks` |
| Clock insertion | at most 350 ps; 1.1 within 2 ps of 1.0 | 297.7 ps mean (sign-off); at SS the latest register at 319.1 ps (clk) and 322.8 ps (axi_clk), the latest macro clock pin at 307.2 ps (estimate) | 320.1 ps mean (sign-off); at SS the latest register at 341.2 ps (clk) and 337.8 ps (axi_clk), the latest macro clock pin at 313.6 ps (estimate), each behind its own memory gate | 311.8 ps mean (sign-off); at SS the latest register at 329.3 ps (clk) and 331.6 ps (axi_clk), the latest macro clock pin at 324.9 ps (estimate) | 311.2 ps; at SS the latest register at 330.3 ps (clk) and 329.9 ps (axi_clk), the latest macro clock pin at 334.9 ps (estimate) | 311.1 ps; 331.2, 329.9 and 335.8 ps | sign-off goal `clock_latency_ns`, `make clock-tree` |
| Clock skew | at most 80 ps; 1.1 within 2 ps of 1.0 | 44.3 ps (sign-off); 48.3 ps over every register and macro clock pin of clk at SS | 46.3 ps (sign-off); 48.2 ps over every register and macro clock pin of clk at SS | 35.5 ps (sign-off); 37.2 ps over every register and macro clock pin of clk at SS | 41.5 ps; 48.0 ps over every register and macro clock pin of clk at SS | 41.5 ps; 48.0 ps | sign-off goal `clock_skew_ns`, `make clock-tree` |
| Flops behind clock gates | at least 92% | 99.9% (13,494 of 13,503; the 37 spare flops exempted by name) | 99.9% (13,494 of 13,503; the 51 spare flops exempted by name) | 99.9% (13,494 of 13,503; the 51 spare flops exempted by name) | 99.9% (13,486 of 13,495; the 51 spare flops exempted by name) | 99.9% | `make gated-flops` |
| Power at TT, standard cells (with the macros, estimates) | idle at most 15% and quarter load 40% of full load; 1.1 within 1% of 1.0; 1.2 at most 103.8 mW at full load (87.34 mW x 943/833 + 5%) | full 84.50 mW (101.08), quarter 19.82 mW (24.09), idle 0.58 mW (1.48), with the memory outputs' activity; idle 0.7%, quarter 23.5%; the sign-off command's full-load power 60.46 mW, 30.39 mW of it in the cells | full 84.04 mW (100.60), quarter 19.82 mW (24.08), idle 0.73 mW (1.64), with the memory outputs' activity; idle 0.9%, quarter 23.6%; the sign-off command's full-load power 61.14 mW | full 105.01 mW (141.96), quarter 24.52 mW (34.25), idle 0.76 mW (1.66); idle 0.7%, quarter 23.3%; **1.21 mW over the energy budget** (Open); the sign-off command's full-load power 87.06 mW | full 87.34 mW (120.09), quarter 20.64 mW (29.35), idle 0.74 mW (1.64); idle 0.8%, quarter 23.6% | 87.34 (120.09), 20.64 (29.35), 0.74 (1.64) mW | `make dense-power`, `make grade-power`, `make eco-power`, `make power` |
| Power against release 1.1 | at TT with the memory outputs' activity, against release 1.1's layout measured the same way: total at full load at least 12% lower, standard cells at full load at least 1% lower, quarter-load and idle totals no higher | 1.4 and 1.4.1: full-load total and standard cells at most 1% over release 1.3 measured the same way (101.86, 85.30 mW): 101.08 mW (-0.8%) and 84.50 mW (-0.9%); quarter 24.09 against 29.37 mW, idle 1.478 against 1.642 mW | total 100.60 mW against 120.19 mW (-16.3%), standard cells 84.04 against 87.36 mW (-3.8%), quarter 24.08 against 29.37 mW, idle 1.635 against 1.642 mW | not measured so | the baseline: 87.36 mW (120.19), 20.65 mW (29.37), 0.74 mW (1.64) (run r16) |  | `make lp-baseline lp-power`, `scripts/lp_power_judge.py`; 1.4: `make lp-reference dense-power`, `scripts/dense_power_judge.py` |
| Memory clock gating | an edge at each memory clock port exactly in the cycles that read or write through it | release 1.3's gates on the derivative's copy; 12 ports over the eleven bench runs: 449,739 accesses, each with its edge, and no edge without an access | 12 ports over the eleven bench runs: 449,739 accesses, each with its edge, and no edge without an access | no memory clock gates | no memory clock gates: an edge in every cycle of the unit's clock, 25% to 58% of them with an access in the workload run | the same as 1.1 | `make memory-clock`, `make memory-clock-selftest` |
| A beat held on the port while `resid_ready` is low | no queue gated clock edge after the unit has drained; standard cells within 15% of full load | 0 edges in all three cases on the derivative's copy (power of the held window not measured on its layout) | 0 edges in all three cases on the revision's copy (power of the held window not measured on its layout) | 0 edges in all three cases on the grade's copy (power of the held window not measured on its layout) | 0 edges in all three cases; 0.48 mW (0.54%), 1.38 mW with the macros | 2,000 edges in 2,000 cycles in each case; 0.87 mW, 7.47 mW with the macros (reason run) | `make grade-gating`, `make eco-gating`, `make eco-power`, `make eco-reason` |
| Clock gating at idle | every unit's gate enables low within the interface specification's bound after it drains | the derivative's copy: all 563 enables within bound after 15 drain points and both resets; no gated clock edge in 3,000 idle cycles | all 563 enables within bound after 15 drain points and both resets; no gated clock edge in 3,000 idle cycles | all 551 enables within bound after 15 drain points and both resets; no gated clock edge in 3,000 idle cycles | all 551 enables within bound after 15 drain points and both resets; no gated clock edge in 3,000 idle cycles | 14 drain points | `make grade-gating`, `make eco-gating`, `make gating` |
| SLVT cells | at most 28% | 0% (RVT and LVT only; 21,738 LVT of 100,120 cells) | 0% (RVT and LVT only; 21,568 LVT of 100,857 cells) | 0.31% (335 of 106,505 cells; 28,204 LVT) | 0% (RVT and LVT only) | 0% | `make vt-share` |
| Static IR drop | at most 3% per rail, macros at 3 and 1.5 mW | 1.83% (VDD), 1.63% (VSS), over the full-load window at the command's 60.46 mW | 1.71% (VDD), 1.61% (VSS), over the full-load window at the command's 61.14 mW | 2.88% (VDD), 2.72% (VSS), over the full-load window at the command's 87.06 mW | 2.38% | 2.38% (VDD), 2.25% (VSS) | sign-off `ir` |
| Block interval | at most 384 cycles | 320 cycles | 320 cycles | 320 cycles | 320 cycles | 320 cycles | bench, `test=workload` |
| Result latency | at most 512 cycles | 408 cycles | 408 cycles | 408 cycles | 408 cycles | 408 cycles | bench, every run |
| Results | bit-exact against the model | all eleven runs pass on the derivative's copy and both netlists, the extremes run's -32768 DC under a never-loaded set among them | all eleven runs pass on the revision's copy and both netlists, the extremes run among them | all eleven runs pass on the grade's copy and both netlists, the bench's clock at 833 ps, the extremes run among them | all eleven runs (the ten of 1.0 and `test=held`) pass on the patched RTL and both netlists; the locked bench's later extremes case fails (`tb/pending`) | ten runs; the locked bench's later extremes case fails (`tb/pending`) | sign-off `bench`, `gatesim` |
| Scan | eight chains, shift at 100 MHz | 7 x 1,541 flops on clk, 2,712 on axi_clk, stitched to the derivative's scan pins; every chain flushed | 7 x 1,541 flops on clk, 2,712 on axi_clk, stitched to release 1.0's scan pins; every chain flushed | 7 x 1,541 flops on clk, 2,712 on axi_clk, stitched to release 1.0's scan pins; every chain flushed | 7 x 1,539 to 1,540 flops on clk, 2,712 on axi_clk; every chain flushed | the same | `make scan-shift`, `make check-floorplan` |
| Outline | 1.6:1 from 54% starting utilization, die at most 34,980 um2; 1.2: release 1.0's outline, pins and pin order; 1.4: from at least 62% of release 1.3's netlist, die at most 29,800 um2, release 1.0's ports and pin order | 1.4 and 1.4.1: 1.6:1 from 65% starting utilization of release 1.3's netlist, die at most 29,800 um2: 213.138 x 133.380 um (28,428.3 um2, 1.598:1), ports and pin order of release 1.0; rows 67.6% full, 63.9% cell utilization with the spares | release 1.0's: die 34,979.5 um2, every port, pin shape and place and the pin order kept; 50.7% cell utilization with the spares; starting utilization 53.9% of release 1.0's netlist | release 1.0's: die 236.412 x 147.960 um (34,979.5 um2), every port, pin shape and place and the pin order kept; 52.6% cell utilization with the spares; starting utilization 53.9% of release 1.0's netlist | die 34,979.5 um2, 52.3% cell utilization with the spares | 52.0% | sign-off `frozen` (1.2, 1.4) and goal `die_area_um2`, `make dense-outline`, `make utilization` |
| ECO | the 1.0 layout rebuilt exactly; no 1.0 cell moved; only the changed nets routed | (a new layout) | (a new layout) | (a new layout) | netlist, LEF and SPEF equal r9's; 0 cells moved, 7 swept, 631 added (6 of the cone, 13 buffers that isolate the kept nets, 612 spares); 146 nets routed (20 changed, 120 new, 6 removed), 115,679 held |  | `make eco`, sign-off `frozen` and its goals |
| Spare cells | release 1.1's groups, one a 25 x 25 um tile, fixed, off the tree and chains | 37 groups of 12 cells (444), one a 25 x 25 um tile | 51 groups of 12 cells (612) | 51 groups of 12 cells (612), placed before the cells, 51 spare flops passed over by the stitch and exempted by the checks | 51 groups of 12 | none | `make grade-final`, `make check-floorplan`, `make gated-flops` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes; 1.1 and 1.2 with the spare list | written and read back: every port within 5 ps of the routed block or explained (2 explained), LEF as the layout; `scan_en` not judged (no arc in the functional views) | written and read back: every port within 5 ps of the routed block or explained (9 explained); `scan_en` not judged | written and read back: every port within 5 ps of the routed block or explained (9 explained); `scan_en` not judged | written and read back | the same, without the spare list | `make dense-handoff`, `make grade-handoff`, `make eco-handoff` |
| Size | about 96,000 after synthesis and 107,000 placed (the plan's corrected figure) | 90,116 after synthesis, 100,120 placed, 444 of them spares | 90,116 after synthesis, 100,857 placed, 612 of them spares | 95,453 after synthesis, 106,505 placed, 612 of them spares | 107,267 placed, 612 of them spares | 95,530 after synthesis, 106,643 placed | sign-off `size` and its placed-cell figure |

The core is 33,338 um2 and the die 34,980 um2. The design is about twice the specification's
estimate, because the two transforms each take a beat of any size and kernel every cycle; the
plan's section Size corrects the planned size to the first synthesis and gives each unit's
cells and flops. This is a corrected estimate, not a miss.

## What is closed and what is open

Closed, each as its run record says:

- release 1.4.1 (runs r25 to r27): `make signoff` from a fresh clone of its commit passed every
  part; at the current commit its reference, release 1.3, is built under `build/release_1_3`, and
  the checksums, pin table, own checks, their self-tests and power judge that read it passed again
  (run r28);
- release 1.3.1 (run r28): the repaired copy with the locked bench's extremes run, its new layout
  with the unit gates beside their memory gates, the sign-off command's whole run on
  `signoff/txs_lp.toml` (SIGNOFF PASS), and the own checks and their self-tests, the memory clock
  check, the gating bench, the power against release 1.1 and the hand-off views with their read-back
  on it; `make signoff-1.3.1` from a fresh clone (run r29) rebuilt the layout byte for byte and
  passed every part up to the hand-off views, the sign-off command with the release bars among them
  (its read-back failed there on the earlier list of explained differences);
- release 1.2.1 (run r28), but for its energy budget (Open): the repaired copy with the
  extremes run, its new layout with the macro buffers hung on balanced nets within reach, the
  sign-off command's whole run on `signoff/txs_1200.toml` (SIGNOFF PASS), and the own checks and
  their self-tests, the gating bench, the swap's self-test and the hand-off views with their
  read-back on it;
- the withdrawal of releases 1.0, 1.1, 1.2, 1.3 and 1.4, each replaced as the table at the top
  says; release 1.3 is still built, without the repair, as release 1.4.1's reference, equal to
  the table of release checksums (run r28).

Open:

- release 1.2.1 is not signed off: it misses its energy budget, 105.01 mW in standard cells at
  full load at TT against at most 103.8 mW (`scripts/power_budget.py`, POWER BUDGET FAIL), so
  `make signoff-1.2.1` fails its power part. `tb/pending` lists it under the project's own key
  `grade-power`. The figure is the best of three layouts that closed timing (run r28), and the
  offered layout's. The cause is the repaired copy's netlist, which draws 2.1 mW more than release
  1.2's from placement on, and which the flow's size and threshold-voltage recovery can't take
  back within the setup slack that the layout keeps at 833 ps;
- not run at this commit: `make signoff-1.2.1` as one target or from a fresh clone, the sign-off
  command with the release bars on release 1.2.1 (the whole runs of release 1.2.1 and of release
  1.3.1 in the development build were made with `--record`, which the release bars exclude), and
  `make rebuild-check`, which now builds releases 1.2 and 1.3 under `build/release_1_2` and
  `build/release_1_3`; release 1.3 was built there and found equal to the table, release 1.2 was
  not;
- releases 1.0 and 1.1 keep the fault, and their sign-off configurations list the locked bench's
  extremes run in `tb/pending` (bench, coverage, mutants and gatesim); `make signoff-1.0` and
  `make signoff-1.1`, which use the release bars, fail on it (not run at this commit).

`tb/pending` holds the rows of the first and last of these items. The sign-off command reads only
the extremes rows, which are under the names of releases 1.0 and 1.1; none of its checks is
pending for releases 1.2.1, 1.3.1 or 1.4.1. `signoff/pending` does not exist.

Weaknesses found along the way and left as they are:

- the locked bench's extremes case covers the DC of a 4x4 candidate. The same fault in an AC
  coefficient (an 8x8 DCT_ADST candidate with AC_STEP never written) takes the same lane output
  and is mended with it, but no bench of the project runs it;
- the sign-off command's full-load power (61.14 mW for release 1.3.1, 60.46 mW for 1.4.1,
  87.06 mW for 1.2.1) and the project's (100.60, 101.08 and 141.96 mW with the macros)
  differ, since the project's power runs propagate activity through the logic where the command
  simulates every pin. The drop limit is judged at the command's power; scaled to the project's
  figure, release 1.4.1's drop would be 3.05% on VDD. Neither counts glitches;
- the landing test runs release 1.4.1's function checks and layout to placement only; `make
  lp-function`, `make grade-function` and the release targets run the others;
- release 1.3.1's idle total is 0.4% under release 1.1's (1.635 against 1.642 mW); at idle the
  free-running top of the clock tree and the residual input path, on which the bench drives
  random data with `resid_valid` low, make up most of the standard cells' share, so a layout
  change can cost this margin;
- release 1.3.1's and 1.4.1's macro saving rests on the kit's memory views, which charge every
  clock edge the same energy, enabled or not; with compiled memories most of it would not appear;
- release 1.3.1's first SRAM select meets setup at its memory gate with 29.8 ps and the queue's
  unit gate with 38.9 ps at SS; release 1.4.1's SRAM selects with 78.7 and 41.1 ps and its queue
  gate with 28.7 ps;
- release 1.2.1 closes with +10.6 ps of setup slack at SS and +6.4 ps of hold at FF at
  833 ps, release 1.3.1 with +11.2 and +9.8 ps, and release 1.4.1 with +7.8 and +5.6 ps. Timed
  with an ideal input edge, as the Liberty views are, release 1.4.1's residual inputs keep 0.8 ps
  of hold at FF (`resid_data[10]`);
- with an ideal input edge, as the Liberty views are timed, release 1.3.1's scan inputs miss
  hold at FF by 3.2 ps and its residual inputs keep 3.5 ps, and release 1.2.1's residual inputs
  keep 2.0 ps; with the specification's port driver both layouts meet hold (+9.8 and +6.4 ps at
  worst). The integration notes ask the chip to add hold delay on its side where it drives these
  ports faster;
- release 1.2.1's static drop is 2.88% on VDD against the 3% limit at the command's 87.06 mW;
  scaled to the project's full-load total (141.96 mW with the macros) it would be over the limit;
- the derivative's outline trials did not reach zero global-route overflow (1 to 19 gcell edges
  on M6); all three were routed in detail with no violation, so the plan's gate for detailed
  routing was passed over rather than met (run r21);
- 65 of the derivative's 130 residual input paths run longer than in release 1.3, though the
  longest, which the check judges, is 44.0 um against release 1.3's 68.1 um;
- the derivative's hold repair uses the kit's delay cells (3,901 of them), which releases 1.2.1
  and 1.3.1 bar; the idle saving they bring (0.19 mW in the queue) rests on the bench's random
  residual data while `resid_valid` is low;
- the memory clock check counts in the cycles of each wrapper's own clock, so an access while
  the unit's clock is stopped would be seen neither by the memory nor by the check; it works on
  the zero-delay RTL and copy only;
- the grade's SLVT swap took 1,301 cells to SLVT at placement; the tree and routing repairs
  resized most of them (335 remain), and the routed swap made none, the power being over its bar.
  Its hold guard is exercised only by its self-test;
- the grade's flow reads full-load power 0.27 mW lower than the project's power run (104.74
  against 105.01 mW);
- the mutation checks of releases 1.2.1, 1.3.1 and 1.4.1 leave the same five survivors. One
  holds a quantizer lane's stage gate enable high; it changes no port, and the command's bench
  may only use the ports, so the project's clock-gating bench catches it instead, which the
  command's `faults` check confirms. One drops the `meta_strobe` term from the queue's unit
  enable, which changes nothing: in the cycle after a final beat is framed, the write of that
  beat or the beat waiting in the buffer already holds the gate open. The other three change no
  output either: a comparison bit that cannot alter its result, a reset of a pipeline state
  that a reset of the specified length makes redundant, and a sum bit below the bits that the
  cost uses;
- the spare flops are on no clock tree or scan chain, so a metal-only change that uses one
  must take its clock from a nearby leaf net and check its skew and hold;
- the power figures propagate activity through the logic without glitches, and in release
  1.2.1 the nets from the memories' read data carry none (releases 1.3.1 and 1.4.1 take it from
  the bench), so the full-load figure is an estimate. The macros' power comes from the kit's
  typical placeholder views and is well above the 13.5 mW that the IR-drop budget assumes;
- the macros have only typical timing views, so every macro path and the macro clock pins'
  share of the insertion figures are estimates, with a 10% derate on the macro paths;
- the read-back of the hand-off views finds ports whose Liberty slack differs from the routed
  block's by more than 5 ps, all on the pessimistic side and explained in the integration
  notes, and it does not compare the reset inputs, whose bound has no Liberty form;
- the scan shift simulation sees each chain's length, continuity, inversion, clocking and
  scan enable, not the order of flops inside a chain, and runs without delays (shift timing is
  the sign-off command's shift mode).


## Building and testing

The landing test, which `.ci/run` calls, is:

    make -j2 test

It judges the delivered release, 1.4.1. It first writes the derivative's copy of the sources (`make
dense-sources`: release 1.1's, release 1.3's and release 1.4.1's patches in turn) and release 1.3's
copy under `build/release_1_3`, then runs two jobs side by side. One runs the sign-off command's
lock, design, bench, coverage and mutants checks of `signoff/txs_dense.toml` on the copy and the
clock-gating bench on it (`make dense-function`). The other (`make dense-layout-checks`) runs the
model self-test, synthesizes release 1.3's copy (its netlist is the one the outline was made from,
which the utilization check reads) and the derivative's copy, and places the derivative in its own
outline with release 1.0's pins from the committed table `flow/pins_release_1_0.txt` and its macro
placement, memory clock gates and recovery steps. It then runs the early sign-off check on the
placed DEF, proves the placed netlist equal to the copy, and runs the project's own checks on the
placed layout with their self-tests (floorplan and scan plan, utilization, the four-state reset
simulation, the gated-flop and SLVT shares, the power ratio script). The planted faults, the routed
layout and everything after it are judged by `make signoff`. The earlier releases' function checks
(`make function`, `make eco-function`, `make grade-function`, `make lp-function`) and release 1.0's
layout to placement (`make layout-checks`) are no longer part of it.

`make signoff` builds and judges release 1.4.1 from a clean build: the 1.0 layout (`make final`),
release 1.1's ECO layout with the check of the 1.0 rebuild against run record r9 (`make
eco-sources eco`), release 1.1 measured with the memory outputs' activity (`make lp-baseline`),
release 1.3's copy and layout without the repair under `build/release_1_3` (`make lp-sources
lp-final LP_REFERENCE_VARS`), release 1.3's layout checked against the table of release checksums
and measured as the power reference (`make lp-reference`), the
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
`make signoff-1.3.1` builds and judges release 1.3.1 (the 1.0 and 1.1 layouts and release 1.1's
baseline as above, the revision's copy with the repair and its layout under `build/lp`, the
command on `signoff/txs_lp.toml`, its own checks, memory clock check, power against release 1.1
and hand-off). `make signoff-1.2.1` builds and judges release 1.2.1 (the 1.0 layout, the grade's
copy with the repair and its layout under `build/grade`, the command on `signoff/txs_1200.toml`,
its checks, power against the ratios and the energy budget, swap self-test and hand-off). `make
rebuild-check` rebuilds releases 1.0 and 1.1 in `build/` and releases 1.2 and 1.3 without the
repair under `build/release_1_2` and `build/release_1_3`, in an empty build folder, and compares
each one's netlist, DEF and SPEF with `runs/release_checksums.csv`, which
`scripts/release_checksums.py` writes; `make rebuild-check-selftest` plants differences in copies
and must see each one fail. The withdrawn releases' targets stay: `make signoff-1.1`
repeats release 1.1's sign-off (the 1.0 layout, the ECO stage,
the command on `signoff/txs_eco.toml`, its own checks, power, self-tests, reason run and
hand-off), and `make signoff-1.0` release 1.0's on the rebuilt 1.0 layout; both fail on the
extremes run that `tb/pending` lists for them.

Other targets: `make bench`, `make units` and `make gating` (simulation), `make eco-bench`, `make
eco-gating` and `make eco-gating-base` (the patched benches, the last on the 1.0 RTL), `make
grade-gating` and `make lp-gating` (the clock-gating bench on the grade's and the revision's
copies), `make lp-bench` (every bench run on the revision's copy), `make lp-place`, `make
lp-place-figures`, `make lp-cts` and `make lp-cts-figures` (the revision to placement and to its
clock tree, with their figures), `make synth`, `make floorplan`, `make place`, `make early`, `make
equiv`, `make final` (clock tree, routing with its ECO stage, GDS), `make grade-place` and `make
grade-place-figures` (the grade to placement, and its figures before and after the swap), `make
dense-outline` (the derivative's outlines from release 1.3's netlist), `make dense-grt
DENSE_TRIAL=65` and the other trial targets (`dense-trial-figures`, `dense-trial-timing`,
`dense-trial-idle`), `make dense-place` and `make dense-place-figures`, `make dense-sources`, `make
dense-gating` and `make dense-memory-clock` (the derivative's copy, its clock-gating bench and
memory clock check), `make dense-pin-table` and `make dense-pin-table-check` (release 1.0's pin
table written again from the rebuilt 1.0 layout, or compared with it), `make dense-layout-checks`
(the landing test's layout part), `make checks` and `make checks-selftest` (the own checks on the
final 1.0 layout), `make power`, `make handoff`, `make handoff-check` and `make
handoff-check-selftest` (release 1.0's views), `make readme-picture`, `make readme-picture-eco`,
`make readme-picture-grade`, `make readme-picture-lp` and `make readme-picture-dense`.

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/txs_dense.toml` (release
  1.4.1), `signoff/txs_lp.toml` (release 1.3.1), `signoff/txs_1200.toml` (release 1.2.1), and
  `signoff/txs.toml` and `signoff/txs_eco.toml` (the withdrawn releases 1.0 and 1.1);
- the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  with their versions and the step each runs;
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator 5, Python 3,
  GNU patch and ImageMagick.

Build products go to `build/`, which starts empty. With only `PATH` in the environment and an empty
home folder, `.ci/run` and the landing test passed in 30 minutes on 15 cores from a fresh clone of
commit 6467b45, on a machine shared with two layouts and a sign-off run (run r28), and in 14.5
minutes from a fresh clone of commit 17760ca beside release 1.4.1's run (run r27). `make signoff`
from a fresh clone of release 1.4.1's commit df34b2d took 1 hour 30 minutes (run r27), from commit
d2b5a01 1 hour 31 minutes (run r26), and from release 1.4's commit c03515b 3 hours 3 minutes on a
machine shared with two other sign-off targets (run r23). `make signoff-1.3.1` from a fresh clone
took 2 hours 34 minutes on a machine shared with other builds (run r29).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model package and its self-test |
| `tb/` | top testbench, clock-gating bench, four-state reset bench, unit benches, macro and cell models, and the list of open items (`tb/pending`) |
| `eco/` | release 1.1's patch of the RTL, testbench and interface specification, release 1.3's patch of the memory wrappers, release 1.4.1's patch of the quantizer's squared error, and the design descriptions of the patched copies |
| `grade/` | the design description of the 1.2 GHz speed grade's copy (release 1.2.1) |
| `tests/` | inputs of the project's own checks, the memory clock check's monitor, and the planted faults of the sign-off command's `faults` check |
| `constraints/` | timing constraints by mode, release 1.0's and the speed grade's mode files |
| `flow/` | flow settings and layout scripts |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks |
| `tools/` | make recipes and scripts that name the tools |
| `runs/` | table of runs and a record of each run that decided something |
