# TXS, the AV1 inter transform-partition search unit

TXS takes 16x16 blocks of 10-bit inter residuals, eight 11-bit samples per 128-bit beat, and
tries every transform size and kernel of the AV1 inter search: 16x16 with DCT_DCT and
ADST_ADST, each 8x8 quadrant and each 4x4 block with DCT_DCT, ADST_DCT, DCT_ADST and
ADST_ADST. Each candidate is transformed rows first, quantized with the frame's DC and AC steps,
priced in 1/512 bit from a cost table that firmware loads over AXI4-Lite, and the tree of least
distortion plus lambda times rate is returned on a 96-bit result port with the kernel of every
leaf. It is built as one flat ASAP7 macro at 943 ps with two SRAMs and five register files, and
most of its clock is gated off when it is idle.

![ECO layout of release 1.1](doc/txs_eco.png)

The routed layout of release 1.1: the queue SRAMs in the northwest, the transpose register files
at the centre and the node-cost file in the northeast, standard cells in grey, the M8 and M9
power mesh half transparent, the clock trunks and H-trees of `clk` and `axi_clk` in yellow,
entering at the southwest corner, and the 51 spare groups of the ECO in magenta. Residual pins
are on the west edge, result pins on the east and AXI4-Lite and scan on the south.
`make readme-picture-eco` draws it from the ECO layout's DEF.

**Release 1.1, SIGNOFF PASS.** Release 1.1 is commit 70add3c, release 1.0 changed by a
functional ECO on its routed layout: the queue's unit clock gate opens only on an accepted beat
(`resid_valid & resid_ready`), so a source that holds a beat while the queue cannot take it no
longer keeps the queue's clocks running, and 51 groups of spare cells are in place for later
metal-only changes. `make signoff` from a fresh clone of that commit (run r10) rebuilt the 1.0
layout, checked its netlist, LEF and SPEF against release 1.0's checksums, ran the ECO stage on
it, and the sign-off command passed every check of the ECO configuration (`signoff/txs_eco.toml`)
with the release bars; the project's own checks, their self-tests, the power comparison with
release 1.0 and the read-back of the 1.1 hand-off views all passed. Every port, pin, the outline,
the placement of every 1.0 cell, the clock tree and the wiring of all but the 20 nets that the
change touched are those of release 1.0. The commits after 70add3c change only documents and
run records.

**Release 1.0** is commit 14dc256 (tag v1.0), signed off by `make signoff` from a fresh clone in
run r9. Its RTL, testbench and flow scripts are unchanged in this repository, so `make final`
rebuilds its layout exactly; `make signoff-1.0` repeats its sign-off.

## RTL freeze

The RTL is frozen at commit 0343173. The outline was derived from that commit's synthesized
netlist (95,813 cells, 3,979 um2 of macros) at 54% starting utilization as a 1.6:1 rectangle,
and is fixed in `flow/config.mk`; the design plan, section Floorplan, gives the derivation.
From here on an RTL change needs a reason from a report, a review or a failing test. Release
1.1's one change, the queue gate's accept term, is a patch in `eco/` that make applies to a
copy, and its reason is run record r10, reason: a beat held on release 1.0's port kept the
queue's clock running.

## Targets and results

Figures come from run r10 (`make signoff` from a fresh clone of commit 70add3c, release
1.1); the column for release 1.0 is run r9. The run records are in `runs/`.

| Target | Specification | Release 1.1 (r10) | Release 1.0 (r9) | From |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup uncertainty 28 ps; 1.1 within 2 ps of 1.0 | worst setup slack +22.6 ps over both modes and all corners | +22.8 ps | sign-off `slack`, goal `setup_slack_ns` |
| Hold at FF | uncertainty 8 ps; 1.1 within 2 ps of 1.0 | worst hold slack +8.9 ps | +9.0 ps | sign-off `slack`, goal `hold_slack_ns` |
| AXI4-Lite clock | 1886 ps, synchronous with clk | met in the same run | met | sign-off `slack` |
| Modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | the same | sign-off `corners` |
| Port budgets | residual 424 ps, result 377 ps, AXI 850 ps | met; port registers within 17 ps of the mean arrival | the same | sign-off `sdc`, `clocks` |
| Clock insertion | at most 350 ps; 1.1 within 2 ps of 1.0 | 311.2 ps mean (sign-off); at SS the latest register at 330.3 ps (clk) and 329.9 ps (axi_clk), the latest macro clock pin at 334.9 ps (estimate) | 311.1 ps; 331.2, 329.9 and 335.8 ps | sign-off goal `clock_latency_ns`, `make clock-tree` |
| Clock skew | at most 80 ps; 1.1 within 2 ps of 1.0 | 41.5 ps (sign-off); 48.0 ps over every register and macro clock pin of clk at SS | 41.5 ps; 48.0 ps | sign-off goal `clock_skew_ns`, `make clock-tree` |
| Flops behind clock gates | at least 92% | 99.9% (13,486 of 13,495; the 51 spare flops exempted by name) | 99.9% | `make gated-flops` |
| Power at TT, standard cells (with the macros, estimates) | idle at most 15% and quarter load 40% of full load; 1.1 within 1% of 1.0 | full 87.34 mW (120.09), quarter 20.64 mW (29.35), idle 0.74 mW (1.64); idle 0.8%, quarter 23.6% | 87.34 (120.09), 20.64 (29.35), 0.74 (1.64) mW | `make eco-power`, `make power` |
| A beat held on the port while `resid_ready` is low | no queue gated clock edge after the unit has drained; standard cells within 15% of full load | 0 edges in all three cases; 0.48 mW (0.54%), 1.38 mW with the macros | 2,000 edges in 2,000 cycles in each case; 0.87 mW, 7.47 mW with the macros (reason run) | `make eco-gating`, `make eco-power`, `make eco-reason` |
| Clock gating at idle | every unit's gate enables low within the interface specification's bound after it drains | all 551 enables within bound after 15 drain points and both resets; no gated clock edge in 3,000 idle cycles | 14 drain points | `make eco-gating`, `make gating` |
| SLVT cells | at most 28% | 0% (RVT and LVT only) | 0% | `make vt-share` |
| Static IR drop | at most 3% per rail, macros at 3 and 1.5 mW | 2.38% | 2.38% (VDD), 2.25% (VSS) | sign-off `ir` |
| Block interval | at most 384 cycles | 320 cycles | 320 cycles | bench, `test=workload` |
| Result latency | at most 512 cycles | 408 cycles | 408 cycles | bench, every run |
| Results | bit-exact against the model | all eleven runs (the ten of 1.0 and `test=held`) pass on the patched RTL and both netlists | ten runs | sign-off `bench`, `gatesim` |
| Scan | eight chains, shift at 100 MHz | 7 x 1,539 to 1,540 flops on clk, 2,712 on axi_clk; every chain flushed | the same | `make scan-shift`, `make check-floorplan` |
| Outline | 1.6:1 from 54% starting utilization, die at most 34,980 um2 | die 236.412 x 147.960 um (34,979.5 um2), 52.3% cell utilization with the spares | 52.0% | sign-off goal `die_area_um2`, `make utilization` |
| ECO | the 1.0 layout rebuilt exactly; no 1.0 cell moved; only the changed nets routed | netlist, LEF and SPEF equal r9's; 0 cells moved, 7 swept, 631 added (6 of the cone, 13 buffers that isolate the kept nets, 612 spares); 146 nets routed (20 changed, 120 new, 6 removed), 115,679 held | | `make eco`, sign-off `frozen` and its goals |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes; 1.1 with the spare list | written and read back: every port within 5 ps of the routed block or explained, LEF as the layout | the same, without the spare list | `make eco-handoff` |
| Size | about 96,000 after synthesis and 107,000 placed (the plan's corrected figure) | 107,267 placed, 612 of them spares | 95,530 after synthesis, 106,643 placed | sign-off `size` and its placed-cell figure |

The core is 33,338 um2 and the die 34,980 um2. The design is about twice the specification's
estimate, because the two transforms each take a beat of any size and kernel every cycle; the
plan's section Size corrects the planned size to the first synthesis and gives each unit's
cells and flops. This is a corrected estimate, not a miss.

## What is closed and what is open

Closed: release 1.0 as signed off in run r9, and release 1.1: the patch of the RTL, testbench
and interface specification in `eco/`, the ECO stage with its rebuild check, cone, spare groups,
held routing and verdict, the ECO's sign-off configuration with its own design description,
faults, frozen table and goals, the own checks and hand-off on the ECO layout, and the five
cases of the review of the release 1.1 ECO plan (design review, section Review of the release
1.1 ECO plan).

Open: nothing. No item is pending, so `signoff/pending` does not exist at this commit.

Weaknesses found along the way and left as they are:

- the mutation check of the ECO configuration leaves five survivors. One holds a quantizer
  lane's stage gate enable high; it changes no port, and the command's bench may only use the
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
  without glitches, and the nets from the memories' read data carry none, so the full-load
  figure is an estimate (the ratios are what is judged). The macros' power comes from the
  kit's typical placeholder views and is well above the 13.5 mW that the IR-drop budget
  assumes for them;
- the macros have only typical timing views, so every macro path and the macro clock pins'
  share of the insertion figures are estimates, with a 10% derate on the macro paths;
- clock insertion at SS has little margin: 330.3 ps at the latest register and 334.9 ps at
  the latest macro clock pin against 350 ps, measured without the 5% OCV derate;
- the hold margin is 8.9 ps at FF with the specification's port driver, and less with an
  ideal input edge, as the Liberty models are timed, at the residual port and the scan inputs;
- the read-back of the hand-off views finds ports whose Liberty slack differs from the routed
  block's by more than 5 ps, all on the pessimistic side and explained in the integration
  notes, and it does not compare the reset inputs, whose bound has no Liberty form;
- the scan shift simulation sees each chain's length, continuity, inversion, clocking and
  scan enable, not the order of flops inside a chain, and runs without delays (shift timing is
  the sign-off command's shift mode).

## Building and testing

The landing test, which `.ci/run` calls, is:

    make -j2 test

It runs the sign-off command on the locked limits, the design description, the testbench,
its coverage, its mutants and the planted faults (the two held-high clock-gate enables against
the clock-gating bench), then the same checks but coverage on release 1.1's patched copy
(`make eco-function`, configured in `signoff/txs_eco.toml`, with the held run and the fault
that reverts the accept term), the model self-test, the clock-gating bench, synthesis and
placement, the early sign-off check on the placed DEF, equivalence of the placed netlist with
the RTL, and the project's own checks on the placed layout with their self-tests (floorplan and
scan plan, utilization, the four-state reset simulation, the gated-flop and SLVT shares, the
power ratio script).

`make signoff` builds and judges release 1.1 from a clean build: the 1.0 layout (`make final`),
the patched copies (`make eco-sources`), the ECO stage (`make eco`: `eco-base` checks the
rebuilt netlist, LEF and SPEF against run record r9, `eco-synth` synthesizes the patched RTL,
`eco-layout` places and routes the change and judges it), the sign-off command on
`signoff/txs_eco.toml` with the release bars, the own checks and their self-tests on the ECO
layout (`make eco-checks eco-checks-selftest`), its power against release 1.0 (`make
eco-power`), the stage's self-test (`make eco-selftest`), the reason run on 1.0 (`make
eco-reason`) and the 1.1 hand-off views with their read-back (`make eco-handoff`); every part
runs, and the target names the parts that failed. `make signoff-1.0` repeats release 1.0's
sign-off on the rebuilt 1.0 layout.

Other targets: `make bench`, `make units` and `make gating` (simulation), `make eco-bench`,
`make eco-gating` and `make eco-gating-base` (the patched benches, the last on the 1.0 RTL),
`make synth`, `make floorplan`, `make place`, `make early`, `make equiv`, `make final` (clock
tree, routing with its ECO stage, GDS), `make checks` and `make checks-selftest` (the own checks
on the final 1.0 layout), `make power`, `make handoff`, `make handoff-check` and
`make handoff-check-selftest` (release 1.0's views), `make readme-picture` and
`make readme-picture-eco`.

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/txs.toml` (release 1.0) and
  `signoff/txs_eco.toml` (release 1.1);
- the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  with their versions and the step each runs;
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator 5, Python 3,
  GNU patch and ImageMagick.

Build products go to `build/`, which starts empty. From a fresh clone of commit 2b1ebdb, with
an empty home folder, `.ci/run` and its landing test took 15 minutes on 15 cores while a
release run shared the machine (the landing test is unchanged at 70add3c), and
`make signoff` from a fresh clone of commit 70add3c took 88 minutes (run
r10).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model package and its self-test |
| `tb/` | top testbench, clock-gating bench, four-state reset bench, unit benches, macro and cell models |
| `eco/` | release 1.1's patch of the RTL, testbench and interface specification, and its design description |
| `tests/` | inputs of the project's own checks, and the planted faults of the sign-off command's `faults` check |
| `constraints/` | timing constraints by mode |
| `flow/` | flow settings and layout scripts |
| `signoff/` | sign-off configuration and locked limits, and the pending items while any are open |
| `scripts/` | the project's own checks |
| `tools/` | make recipes and scripts that name the tools |
| `runs/` | table of runs and a record of each run that decided something |
