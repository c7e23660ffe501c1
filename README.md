# TXS, the AV1 inter transform-partition search unit

TXS takes 16x16 blocks of 10-bit inter residuals, eight 11-bit samples per 128-bit beat, and
tries every transform size and kernel of the AV1 inter search: 16x16 with DCT_DCT and
ADST_ADST, each 8x8 quadrant and each 4x4 block with DCT_DCT, ADST_DCT, DCT_ADST and
ADST_ADST. Each candidate is transformed rows first, quantized with the frame's DC and AC steps,
priced in 1/512 bit from a cost table that firmware loads over AXI4-Lite, and the tree of least
distortion plus lambda times rate is returned on a 96-bit result port with the kernel of every
leaf. It is built as one flat ASAP7 macro at 943 ps with two SRAMs and five register files, and
most of its clock is gated off when it is idle.

![Placed layout](doc/txs_place.png)

The placed layout of run r4 (queue SRAMs in the northwest, the transpose register files at the
centre, the node-cost file in the northeast; residual pins west, result pins east, AXI4-Lite and
scan south), drawn by `make place` and reduced by `make readme-picture`.

The routed layout of run r4 (commit d8839ba) gave **SIGNOFF PASS** from the sign-off command,
and `make signoff` from a fresh clone of commit a9aecda rebuilt it exactly and passed again
with the project's own checks and power ratios (run r5), but **the design is not signed off**: the scan chains
are not stitched, so the project's scan shift simulation cannot run. `signoff/pending` lists
it.

## RTL freeze

The RTL is frozen at commit 0343173. The outline was derived from that commit's synthesized
netlist (95,813 cells, 3,979 um2 of macros) at 54% starting utilization as a 1.6:1 rectangle,
and is fixed in `flow/config.mk`; the design plan, section Floorplan, gives the derivation.
From here on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from run r4 (commit d8839ba) unless a row says otherwise; the run records are in
`runs/`.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup uncertainty 28 ps | worst setup slack +19.8 ps over all modes and corners | sign-off `slack` |
| Hold at FF | uncertainty 8 ps | worst hold slack +14.3 ps | sign-off `slack` |
| AXI4-Lite clock | 1886 ps, synchronous with clk | met in the same run | sign-off `slack` |
| Modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | sign-off `corners` |
| Port budgets | residual 424 ps, result 377 ps, AXI 850 ps | met; port registers within 13 ps of the mean arrival | sign-off `sdc`, `clocks` |
| Clock insertion | at most 350 ps | 311 ps mean at SS | sign-off goal `clock_latency_ns` |
| Clock skew | at most 80 ps | 32 ps | sign-off goal `clock_skew_ns` |
| Flops behind clock gates | at least 92% | 99.9% of 13,495 | `make gated-flops` on r4 |
| Idle and quarter-load power | at most 15% and 40% of full load | idle 0.55 mW (0.6%), quarter 20.2 mW (23.5%) of 86.2 mW, standard cells at TT | `make power` on r4 |
| SLVT cells | at most 28% | 0% (RVT and LVT only) | `make vt-share` on r4 |
| Static IR drop | at most 3% per rail, macros at 3 and 1.5 mW | 2.38% | sign-off `ir` |
| Block interval | at most 384 cycles | 320 cycles | bench, `test=workload` |
| Result latency | at most 512 cycles | 408 cycles | bench, every run |
| Results | bit-exact against the model | all ten runs pass on the RTL and both netlists | sign-off `bench`, `gatesim` |
| Outline | 1.6:1 from 54% starting utilization | die 236.6 x 148.0 um (1.6:1), 57.8% utilization after routing | `make check-floorplan` |
| Placed cells | planned 50,000, ceiling 100,000 | 95,624 after synthesis; 108,082 placed, over the ceiling | sign-off `size`, `placement` |

The outline follows the netlist (the plan's size section explains why the design is about
twice the planned size). The core is 33,361 um2 and the die 35,003 um2.

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit, the testbench (ten runs,
bit-exact, mutants caught beyond the bars), the constraints of both modes, the floorplan,
power grid, placement, clock tree and routing flow, and a routed layout that passes every check
of the sign-off command.

Open:

- the scan chains are not stitched (flops are swapped for scan flops, each with its own output
  on its scan input), so the scan shift simulation has not been run;
- the planned pre-placed clock trunk and H-tree are not built; the tree builder's tree meets
  the insertion and skew targets without them, but the two clock trees differ by about 60 ps;
- the design is about 95,600 cells after synthesis against the planned 50,000, and 108,082
  once placed with its clock tree, hold and repair buffers, above the ceiling of 100,000 that
  the limits file gives as twice the planned size (the command's size check judges the
  synthesized netlist, which passes).

Weaknesses found along the way and left as they are: the power figures propagate activity
through the combinational logic probabilistically from register and gate activity, so the
full-load figure is an estimate (the ratios are what is judged); the mutation run leaves
five survivors (commit 0c8d33c), each shown to change no output: two clock-gate enables held
on, a comparison bit that cannot alter its result, a reset-only pipeline state, and a rounding
bit that the division by 16 drops; the macros have only typical timing views, so every macro
path is an estimate with a 10% derate.

## Building and testing

The landing test, which `.ci/run` calls, is:

    make -j2 test

It runs the sign-off command on the locked limits, the design description, the testbench and
its mutants, the model self-test, synthesis and placement, the early sign-off check on the
placed DEF, equivalence of the placed netlist with the RTL, and the project's own checks
(floorplan and scan targets with their self-test, the four-state reset simulation, the
gated-flop and SLVT shares). Other targets: `make bench` and `make units` (simulation),
`make synth`, `make floorplan`, `make place`, `make early`, `make equiv`, `make checks`,
`make final` (clock tree, routing, GDS), `make power`, `make handoff` (GDS, LEF, Liberty at SS
and FF, netlist, SPEF and constraints in `build/handoff/`) and `make signoff` (the whole layout,
the sign-off command, the own checks and the power ratios).

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/txs.toml`;
- the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  with their versions and the step each runs;
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator 5, Python 3
  and ImageMagick.

Build products go to `build/`, which starts empty. From a fresh clone the landing test took
17 minutes on 15 cores (commit a9aecda).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model package and its self-test |
| `tb/` | top testbench, four-state reset bench, unit benches, macro and cell models |
| `tests/cases/` | inputs of the project's own checks |
| `constraints/` | timing constraints by mode |
| `flow/` | flow settings and layout scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | the project's own checks |
| `tools/` | make recipes and scripts that name the tools |
| `runs/` | table of runs and a record of each run that decided something |
