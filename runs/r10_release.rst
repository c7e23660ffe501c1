r10: release 1.1, make signoff from a fresh clone with the ECO and the release bars
===================================================================================

``make signoff`` ran in a fresh clone of commit 70add3c, with an empty build folder, in
88 minutes on 15 cores: the 1.0 layout, its check against run record r9, the
patched copies, the ECO stage, the sign-off command on the ECO configuration with
``--release``, the project's own checks and their self-tests on the ECO layout, its power
against release 1.0, the stage's self-test, the reason run on 1.0 (run record r10, reason),
and the 1.1 hand-off views with their read-back. The session's own environment was used, not
an empty home folder.

A first run at commit 2b1ebdb passed every part but one: the power chain's self-test on the
ECO layout found no RTL to simulate. make expands a whole recipe before running it, so the
self-test's list of patched RTL files was taken before ``make eco-sources`` had written them.
That self-test now runs in a make of its own (``make eco-power-selftest``), which passed on the
first run's build, and the run was repeated from a fresh clone of the commit with the fix.
Both runs made the same ECO layout (its DEF has the same SHA-256), and the figures below are
those of the second.

The rebuilt 1.0 layout equalled release 1.0: its netlist, LEF and SPEF have the checksums of
run r9's views behind their headers. The ECO stage took six gates from the patched synthesis,
swept seven gates of the old cone, put a buffer at the driver of each of the thirteen kept
nets of 1.0 that the new gates read (all but ``resid_valid``'s), and placed 51 spare groups.
Its first two tries left pins walled in by held wires or violations against them, and the third
routed clean after three places were closed:

.. code-block:: text

   ECO BASE PASS: the rebuilt layout is release 1.0's
   ECO CONE: u_queue.u_unit_gate.u_cell/ENA: 6 new cells, 14 inputs kept from the old netlist, old cone 13 cells, old driver net _015387_
   ECO: try 1: router exits 1, 0 violations
   ECO: try 2: router exits 0, 6 violations
   ECO: try 3 routed with no violation
   ECO: 19 new cells, 7 swept, 612 spare cells, 140 nets to route
   ECO: routing 140 changed nets; 45514 nets near them held as fixed shapes, 70165 others left out
   ECO: wiring faults 0, router violations 0
   ECO: 1.0 layout: setup SS +22.8 ps (func), hold FF +9.0 ps (func), queue unit-gate enable setup SS +112.4 ps
   ECO: ECO layout: setup SS +22.6 ps (func), hold FF +8.9 ps (func), queue unit-gate enable setup SS +54.4 ps
   ECO: nets of 1.0: 115679 held as they were, 20 changed and routed again, 6 removed with the swept cells; 120 new nets
   ECO: supply wiring held: 87266 wiring statements as in 1.0
   ECO STAGE PASS: setup SS +22.6 ps and hold FF +8.9 ps against bars of +20.8 and +7.0 ps, every unchanged net of 1.0 held

The sign-off command on ``signoff/txs_eco.toml``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 350 s
   PASS  frozen       7 of 7 items passed, 354 s
   PASS  slack        36 of 36 items passed, 327 s
   PASS  gatesim      22 of 22 items passed, 1167 s
   PASS  mutants      2 of 2 items passed, 1602 s
   PASS  rtl          7 of 7 items passed, 2011 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       3 of 3 items passed, 7 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txs-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check had no locked copy to compare from the clone's folder; run from a clone of the
same commit in the project's own folder it passed (``signoff run signoff/txs_eco.toml --only
lock``). The goals hold the ECO's own targets: 0 cells moved, 7 removed, 631 added (the six
gates, thirteen buffers and 612 spares), 146 nets routed again (the 20 changed nets, 120 new
ones and the six removed), and setup, hold, clock latency and skew within 2 ps of release
1.0's. The bench ran eleven runs (the ten of 1.0 and ``test=held``) on the patched RTL and,
in gatesim, on the patched synthesis and the ECO netlist, all bit-exact. Mutants: 28 of 30 and
17 of 20 caught; the five survivors are listed in the README. The faults check saw the
clock-gating bench fail with each planted fault, the reverted accept term among them.

The project's own checks and self-tests on the ECO layout, the power comparison, and the
stage's self-test:

.. code-block:: text

   XCHECK PASS: no control output unknown after reset, in the RTL over 1046 cycles and in build/eco/layout/txs_eco.v over 1046 cycles
   exempt: 51 spare_* flops
   FLOORPLAN PASS: 0 checks failed
   UTILIZATION PASS: starting utilization 53.96% (target 54%), cell utilization 52.26% (at most 62%)
   FIGURE gated_flops_pct 99.9 (13486 of 13495 flops behind clock gates) exempt: 51 spare_* flops GATED FLOPS PASS
   CLOCK clk SS: 10781 register pins 286.9 to 330.3 ps, mean 314.1
   CLOCK clk SS: 12 macro pins 308.9 to 334.9 ps
   CLOCK axi_clk SS: 2714 register pins 295.4 to 329.9 ps, mean 314.7
   SCAN PASS: 8 chains flushed in 5488 cycles
   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share clock-tree scan-shift
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest gated-flops-selftest vt-share-selftest power-selftest clock-tree-selftest eco-route-selftest scan-shift-selftest
   POWER RATIO PASS: idle 0.8% (at most 15%), quarter load 23.6% (at most 40%)
   ECO POWER: held           0.48                1.38   standard cells 0.54% of full load (at most 15.0%)
   ECO POWER PASS: every run within 1% of release 1.0 or lower, and the held beat within the idle bound
   PASS full-load activity as the idle run's: FIGURE idle_pct 100.0, ratio check exits 1
   PASS renamed cost-engine registers: POWER registers matched to RTL names: 9243 of 13495
   ECO: planted: hold buffer hold14286 taken out of its path
   ECO STAGE FAIL: hold FF -7.5 ps is below +7.0 ps
   PASS planted hold buffer taken out: the stage fails on hold
   PASS the ECO's SPEF given as the rebuilt 1.0 SPEF: the rebuild check fails
   PASS no net listed as changed: the verdict finds the rerouted nets
   PASS idle standard cells at 0.76 mW, 2.7% over release 1.0: the power comparison fails
   SELFTEST PASS

The clock tree is that of 1.0, yet the project's measurement reads the ``clk`` sinks 0.9 ps
earlier than on 1.0 (315.0 ps mean there): the wiring of the trunk's first net is unchanged,
and its extracted capacitance fell by 0.5 fF, so a neighbouring wire that the ECO removed or
routed anew couples to it less; which one was not traced. The sign-off command's latency is
311.1 ps on both layouts.

Power at TT on the ECO layout, with the activity of the patched RTL's bench runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Macros (mW)
     - Total (mW)
   * - ``test=workload``
     - 87.34
     - 32.75
     - 120.09
   * - ``test=quarter``
     - 20.64
     - 8.71
     - 29.35
   * - ``test=idle``
     - 0.74
     - 0.90
     - 1.64
   * - ``test=held``
     - 0.48
     - 0.90
     - 1.38

Idle leakage of the standard cells is 0.0772 mW on both layouts, so the 612 spare cells and
the 13 buffers add less than 0.1 uW at TT; the spare flops and clock gates are held still in
the analysis, their clocks and inputs tied. The held run on the
ECO layout costs less than the idle run, since the idle run drives random ``resid_data`` every
cycle while a held beat keeps it still.

Hand-off views
--------------

``make eco-handoff`` wrote the 1.1 views from the ECO layout; the manifest names commit
70add3c (clean) for the views and the layout, and lists the spare cells as a view of their own.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``txs.gds``
     - 132,102,580
     - ``2ba7f2baaa88539ba00a7b2af487fb432e9852b3aee7803f84ae4da8dac72308``
   * - ``txs.lef``
     - 58,127
     - ``acfb6dcc806563bfc5e3900d5599f1e6574c0e6d37952f27db5de94781a47418``
   * - ``txs_ss.lib``
     - 1,006,568
     - ``e197805bbc19e28b614451c6583360fd45d4012edd8cce27b687db3d09823563``
   * - ``txs_ff.lib``
     - 975,863
     - ``9048b14ed303f58a77ce9a26df0599b6d46bb1cf18e2f28fc268bc5cc4003bbc``
   * - ``txs.v``
     - 13,651,453
     - ``bd3ae95653d4eb1092b5b8f891d0da328a1a46e511067fad7edd870cc2eedf59``
   * - ``txs.spef``
     - 96,643,665
     - ``8119627090b0d173bd2c8ebc52173168246f89ef5f2f8b1335323dc35d19905a``
   * - ``txs_func.sdc``
     - 182,794
     - ``6f618c6790ed7fe5c8185e8dcf0b9a119f0148c73966218724b8856dde158719``
   * - ``txs_shift.sdc``
     - 182,814
     - ``e0eb58ab07b19cb001d4cca0de1e52722e7b6b7798f6a06f7ea1d9aa3b40b0a0``
   * - ``txs_spare_cells.txt``
     - 31,795
     - ``25ec4601ab3767505744a6f054d24ba53bc2c326b27d7925642036640c5e78fe``

The read-back compared each Liberty view with the ECO layout's own timing, port by port:

.. code-block:: text

   mode  corner group      ports  setup routed    view   diff  hold routed    view   diff  largest port difference
   func  SS     residual     131          72.5    72.5   +0.1         24.5    24.5   +0.1  -7.8 resid_ready hold (2 explained)
   func  SS     result        98         130.9   130.5   -0.3         59.3    58.7   -0.6  -0.6 result_data[13] setup
   func  SS     AXI4-Lite    106         196.9   182.6  -14.3         35.2    35.2   -0.0  -21.9 s_axi_araddr[9] hold (5 explained)
   func  SS     scan          17         204.4   204.4   +0.0         27.1    27.1   +0.0  -0.6 scan_out[2] setup
   func  FF     residual     131         253.0   253.0   -0.0          6.2     6.2   +0.0  -2.8 resid_ready setup
   func  FF     result        98         303.6   303.5   -0.0         24.1    23.9   -0.2  -0.5 result_data[21] setup
   func  FF     AXI4-Lite    106         601.6   594.7   -6.9         11.2    11.2   -0.0  -10.9 s_axi_araddr[9] hold (2 explained)
   func  FF     scan          17         324.6   324.3   -0.3          1.5     1.5   +0.1  -0.5 scan_out[4] setup
   HANDOFF CHECK PASS: every judged port within 5 ps of the routed layout or explained, LEF pins and obstructions as in the layout

The residual group's worst setup at SS is now ``resid_valid``'s (72.5 ps, 130.5 ps in r9),
since it feeds the new enable cone of the queue's unit gate. Against r9, ``resid_ready`` leaves
7.8 ps less at SS and ``result_valid`` 4.1 ps less; every other port is within 2.1 ps. With
one buffer on ``resid_ready``'s last net only, in a trial before this run, the port had lost
16.6 ps and its hold difference had left the explained range; a buffer on every kept net
brought it back within it. The ECO's GDS carries no write time: both runs wrote it with the
same SHA-256.


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r9)
     - Release 1.1 (r10)
   * - Worst setup slack, SS, both modes
     - +22.8 ps
     - +22.6 ps
   * - Worst hold slack, FF, both modes
     - +9.0 ps
     - +8.9 ps
   * - Clock latency, skew (sign-off)
     - 311.1 ps, 41.5 ps
     - 311.1 ps, 41.5 ps
   * - Queue unit-gate enable setup, SS
     - +112.4 ps
     - +54.4 ps
   * - ``resid_valid``, ``resid_ready`` setup at the pin, SS, no driver
     - 130.5 ps, 128.2 ps
     - 72.5 ps, 120.4 ps
   * - Placed cells, cell area
     - 106,643, 15,128.2 um2
     - 107,267, 15,207.1 um2
   * - IR drop
     - 2.38%
     - 2.38%
   * - Power at TT, full, quarter, idle (standard cells; total)
     - 87.34, 20.64, 0.74 mW; 120.09, 29.35, 1.64 mW
     - 87.34, 20.64, 0.74 mW; 120.09, 29.35, 1.64 mW
   * - A beat held with ``resid_ready`` low (standard cells; total)
     - 0.87 mW; 7.47 mW (reason run)
     - 0.48 mW; 1.38 mW
   * - Queue gated clock edges with a beat held, after draining
     - 2,000 in 2,000 cycles in each of three cases
     - 0

Not checked in this run: the chip-level use of the 1.1 views, and a metal-only change made
with the spares; the power figures rest on the macros' typical views and are estimates.
