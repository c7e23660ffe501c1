# TXS, the AV1 inter transform-partition search unit

TXS takes 16x16 blocks of 10-bit inter residuals, eight 11-bit samples per 128-bit beat, and
tries every transform size and kernel of the AV1 inter search: 16x16 with DCT_DCT and
ADST_ADST, each 8x8 quadrant and each 4x4 block with DCT_DCT, ADST_DCT, DCT_ADST and
ADST_ADST. Each candidate is transformed rows first, quantized with the frame's DC and AC steps,
priced in 1/512 bit from a cost table that firmware loads over AXI4-Lite, and the tree of least
distortion plus lambda times rate is returned on a 96-bit result port with the kernel of every
leaf. It is built as one flat ASAP7 macro at 943 ps with two SRAMs and five register files, and
most of its clock is gated off when it is idle.

![Routed layout](doc/txs_final.png)

The routed layout that is handed off: the queue SRAMs in the northwest, the transpose register
files at the centre and the node-cost file in the northeast, standard cells in grey, the M8 and
M9 power mesh half transparent, and the clock trunks and H-trees of `clk` and `axi_clk` in
yellow, entering at the southwest corner. Residual pins are on the west edge, result pins on the
east and AXI4-Lite and scan on the south. `make readme-picture` draws it from the routed DEF.

**Release 1.0, SIGNOFF PASS.** Release 1.0 is commit 14dc256. `make signoff` from a fresh
clone of that commit (run r9) rebuilt the layout of runs r7 and r8 exactly, the sign-off command
passed every check with the release bars in both modes and at every corner, and the project's
own checks, their self-tests, the power ratios and the read-back of the hand-off views all
passed. The commits after 14dc256 change only documents and run records. `make handoff` writes
the views from the routed database into `build/handoff/` with a manifest of their sizes,
checksums and the commit they came from; the run record r9 lists them, and the integration
notes tell the chip team how to use them.

## RTL freeze

The RTL is frozen at commit 0343173. The outline was derived from that commit's synthesized
netlist (95,813 cells, 3,979 um2 of macros) at 54% starting utilization as a 1.6:1 rectangle,
and is fixed in `flow/config.mk`; the design plan, section Floorplan, gives the derivation.
From here on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from run r9 (`make signoff` from a fresh clone of commit 14dc256, release 1.0,
the layout of runs r7 and r8); the run records are in `runs/`.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup uncertainty 28 ps | worst setup slack +22.8 ps over both modes and all corners | sign-off `slack` |
| Hold at FF | uncertainty 8 ps | worst hold slack +9.0 ps | sign-off `slack` |
| AXI4-Lite clock | 1886 ps, synchronous with clk | met in the same run | sign-off `slack` |
| Modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | sign-off `corners` |
| Port budgets | residual 424 ps, result 377 ps, AXI 850 ps | met; port registers within 17 ps of the mean arrival | sign-off `sdc`, `clocks` |
| Clock insertion | at most 350 ps | 311 ps mean (sign-off); at SS the latest register at 331.2 ps (clk) and 329.9 ps (axi_clk), the latest macro clock pin at 335.8 ps (estimate), clock means 0.3 ps apart | sign-off goal `clock_latency_ns`, `make clock-tree` |
| Clock skew | at most 80 ps | 41.5 ps (sign-off); 48.0 ps over every register and macro clock pin of clk at SS | sign-off goal `clock_skew_ns`, `make clock-tree` |
| Flops behind clock gates | at least 92% | 99.9% (13,486 of 13,495) | `make gated-flops` |
| Idle and quarter-load power | at most 15% and 40% of full load | standard cells at TT: idle 0.74 mW (0.8%), quarter 20.6 mW (23.6%) of 87.3 mW; with the macros (estimates) 1.64, 29.4 and 120.1 mW | `make power` |
| Clock gating at idle | every unit's gate enables low within the interface specification's bound after it drains | all 551 enables within bound after 14 drain points and both resets; no gated clock edge in 3,000 idle cycles | `make gating` |
| SLVT cells | at most 28% | 0% (RVT and LVT only) | `make vt-share` |
| Static IR drop | at most 3% per rail, macros at 3 and 1.5 mW | 2.38% (VDD), 2.25% (VSS) | sign-off `ir` |
| Block interval | at most 384 cycles | 320 cycles | bench, `test=workload` |
| Result latency | at most 512 cycles | 408 cycles | bench, every run |
| Results | bit-exact against the model | all ten runs pass on the RTL and both netlists | sign-off `bench`, `gatesim` |
| Scan | eight chains, shift at 100 MHz | 7 x 1,539 to 1,540 flops on clk, 2,712 on axi_clk; every chain flushed | `make scan-shift`, `make check-floorplan` |
| Outline | 1.6:1 from 54% starting utilization, die at most 34,980 um2 | die 236.412 x 147.960 um (1.598:1, 34,979.5 um2), 53.9% starting, 52.0% cell utilization after routing | sign-off goal `die_area_um2`, `make utilization`, `make check-floorplan` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes | written and read back: every port within 5 ps of the routed block or explained, LEF as the layout | `make handoff`, `make handoff-check` |
| Size | the specification's estimate of 50,000 placed cells, corrected in the plan to about 96,000 after synthesis and 107,000 placed | 95,530 after synthesis (buffers and ties aside), 106,643 placed | sign-off `size` and its placed-cell figure |

The core is 33,338 um2 and the die 34,980 um2. The design is about twice the specification's
estimate, because the two transforms each take a beat of any size and kernel every cycle; the
plan's section Size corrects the planned size to the first synthesis and gives each unit's
cells and flops. This is a corrected estimate, not a miss.

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit (frozen), the testbench
(ten runs, bit-exact, mutants caught beyond the bars, coverage above the bars), the clock-gating
bench with its per-unit bounds, the constraints of both modes, the floorplan, power grid,
placement, the eight scan chains and their shift simulation, the clock trunks, H-trees and
tree, routing with its repair and its ECO stage with a hold and setup guard, the hand-off
views with their read-back, the integration notes, and the four cases of the review of the
signed-off block (design review, section Review of the signed-off block).

Open: nothing. No item is pending, so `signoff/pending` does not exist at this commit.

Weaknesses found along the way and left as they are:

- the mutation check of the sign-off command leaves five survivors. Two hold a clock-gate
  enable high (the queue's unit gate and one quantizer lane's stage gate); they change no port,
  and the command's bench may only use the ports, so the project's clock-gating bench catches
  them instead, which the command's `faults` check confirms. The other three change no output:
  a comparison bit that cannot alter its result, a reset of a pipeline state that a reset of
  the specified length makes redundant, and a sum bit below the bits that the cost uses;
- the queue's clock gate opens whenever `resid_valid` is high, also while `resid_ready` is
  low, so a residual source that holds `resid_valid` while the block is disabled or full keeps
  the queue's clock running;
- the power figures propagate activity through the logic from register and gate activity,
  without glitches, and the nets from the memories' read data carry none, so the full-load
  figure is an estimate (the ratios are what is judged). The macros' power comes from the
  kit's typical placeholder views and is well above the 13.5 mW that the IR-drop budget
  assumes for them;
- the macros have only typical timing views, so every macro path and the macro clock pins'
  share of the insertion figures are estimates, with a 10% derate on the macro paths;
- clock insertion at SS has little margin: 331.2 ps at the latest register and 335.8 ps at
  the latest macro clock pin against 350 ps, measured without the 5% OCV derate;
- the hold margin is 9.0 ps at FF with the specification's port driver, and with an ideal
  input edge, as the Liberty models are timed, 4.9 ps at the residual port and 0.3 ps at the
  scan inputs;
- the ECO stage after detailed routing undoes a resize that spoils hold or setup but inserts
  no hold buffer, and its own extraction reads hold about 0.5 ps more hopeful than the
  sign-off command's;
- the read-back of the hand-off views finds nine ports whose Liberty slack differs from the
  routed block's by more than 5 ps, all on the pessimistic side and explained in the
  integration notes, and it does not compare the reset inputs, whose bound has no Liberty
  form;
- the scan shift simulation sees each chain's length, continuity, inversion, clocking and
  scan enable, not the order of flops inside a chain, and runs without delays (shift timing is
  the sign-off command's shift mode).

## Building and testing

The landing test, which `.ci/run` calls, is:

    make -j2 test

It runs the sign-off command on the locked limits, the design description, the testbench,
its coverage, its mutants and the planted faults (the two held-high clock-gate enables against
the clock-gating bench), then the same checks but coverage on the release 1.1 ECO's patched
copy (`make eco-function`, configured in `signoff/txs_eco.toml`), the model self-test, the
clock-gating bench, synthesis and placement,
the early sign-off check on the placed DEF, equivalence of the placed netlist with the RTL, and
the project's own checks on the placed layout with their self-tests (floorplan and scan plan,
utilization, the four-state reset simulation, the gated-flop and SLVT shares, the power ratio
script). Other targets: `make bench`, `make units` and `make gating` (simulation), `make synth`,
`make floorplan`, `make place`, `make early`, `make equiv`, `make final` (clock tree, routing
with its ECO stage, GDS), `make checks` and `make checks-selftest` (the own checks on the final
layout, with the clock insertion and skew measurement, the scan shift simulation and the ECO
stage's guard), `make power`, `make handoff` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and
the resolved constraints of both modes in `build/handoff/`, with a manifest),
`make handoff-check` and `make handoff-check-selftest` (the views read back),
`make readme-picture`, and `make signoff` (the whole layout from a clean build, the sign-off
command with the release bars, the own checks, their self-tests, the power figures and ratios
and the hand-off views with their read-back; every part runs, and the target names the parts
that failed).

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/txs.toml`;
- the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  with their versions and the step each runs;
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator 5, Python 3
  and ImageMagick.

Build products go to `build/`, which starts empty. From a fresh clone of commit d90416d, with
an empty home folder, `.ci/run` and its landing test took 10 minutes on 15 cores, and
`make signoff` from a fresh clone of commit 14dc256 took 64 minutes (run r9).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model package and its self-test |
| `tb/` | top testbench, clock-gating bench, four-state reset bench, unit benches, macro and cell models |
| `tests/` | inputs of the project's own checks, and the planted faults of the sign-off command's `faults` check |
| `constraints/` | timing constraints by mode |
| `flow/` | flow settings and layout scripts |
| `signoff/` | sign-off configuration and locked limits, and the pending items while any are open |
| `scripts/` | the project's own checks |
| `tools/` | make recipes and scripts that name the tools |
| `runs/` | table of runs and a record of each run that decided something |
