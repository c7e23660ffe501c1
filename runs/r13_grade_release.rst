r13: release 1.2, make signoff of the 1.2 GHz speed grade from a fresh clone
============================================================================

``make signoff`` ran in a fresh clone of commit b9723de, in ``/work`` beside the locked copy,
with an empty build folder and the session's environment, in 88 minutes on 15 cores (01:04:50 to 02:32:48 UTC).
The landing test of a second fresh clone (``.ci/run``, empty home folder) shared the machine for
its first 13 minutes, and ``make signoff-1.1`` of a third (run record r14) for its last 11.
The run: the 1.0 layout and its check against run record r9, the grade's copy, pin table,
activity at 833 ps, synthesis and layout, the sign-off command on ``signoff/txs_1200.toml`` with
``--release``, the own checks and their self-tests on the grade's layout, power with the ratios
and the energy budget and that check's self-test, the routed SLVT swap's self-test, and the 1.2
hand-off views with their read-back. Every part passed.

Layout
------

.. code-block:: text

   ECO BASE PASS: the rebuilt layout is release 1.0's
   Pins: 356 ports placed from /work/txs-r13/build/grade/pins_1_0.txt with 356 shapes, as in release 1.0
   Spare groups: 612 spare cells in 51 groups, tiles of 25.79 x 23.94 um
   Scan chains: 0: 1540, 1: 1540, 2: 1540, 3: 1540, 4: 1540, 5: 1540, 6: 1539, 7: 2712 flops; 23314 um
     between neighbours, 2605 of them on different clock gates; 51 spare flops passed over
   SLVT placed before the swap: setup SS -15.3 ps, total -236.5 ps; SLVT 0 of 102699 logic cells (0.00%);
     full-load standard cells 94.04 mW
   SLVT placed round 1 (619 cells, 51 paths below 0 ps, worst -15.3 ps before): setup SS +0.3 ps, total 0.0 ps;
     SLVT 619 of 102699 logic cells (0.60%); full-load standard cells 94.36 mW
   SLVT routed before the recovery: setup SS +13.7 ps, total 0.0 ps; SLVT 147 of 107923 logic cells (0.14%);
     full-load standard cells 103.56 mW
   SLVT routed recovery above 25 ps: 7336 cells to RVT, 5646 given back, 25390 kept in all: setup SS +8.7 ps,
     total 0.0 ps; SLVT 147 of 107923 logic cells (0.14%); full-load standard cells 102.48 mW
   SLVT routed: 0 cells changed to SLVT
   ECO: after the routed SLVT swap: setup SS +8.7 ps, hold FF +9.6 ps

The placements, the swaps and the routed layout repeat those of run record r11's release
configuration cell for cell (the same counts and figures). The flow's own figures after routing
(+8.7 ps, +9.6 ps) are its extraction's; the sign-off command reads +12.6 ps and +7.6 ps.

Sign-off
--------

.. code-block:: text

   figures: bench_load_start_ns=556 bench_load_end_ns=3856 bench_block_interval_cycles=320
     bench_result_latency_cycles=408 synth_cells=96780 die_area_um2=34980 core_area_um2=33338
     cell_area_um2=15528 wire_length_um=5.2874e+05 power_mw=79.551 period_ns=0.833
     setup_slack_ns=0.012592 hold_slack_ns=0.007596 timed_endpoints=57246 exceptions=3
     excepted_endpoints=8 max_delays_ns=0.833
   SIGNOFF PASS txs_1200: 31 passed; not applicable: antenna, rebuilt, levels

From the report: ``frozen`` kept the rebuilt 1.0 DEF's ports, pins, pin order and outline with
0 changes each; the worst setup path at SS runs inside quantizer lane 4 (``recip_1[4]`` to
``quotient_2[11]``, +12.6 ps), the worst hold path at FF from the transpose's write address to a
register file's ``waddr_in[1]`` (+7.6 ps); latency 318.4 ps and skew 38.1 ps against 350 and 80;
static drop 2.64% on VDD and 2.49% on VSS, at a transpose register file; the three planted
clock-gate faults made ``make grade-gating`` fail with the named lines; 28 of 30 and 17 of 20
mutants caught, the same five survivors as release 1.1's configuration; every figure within 2% of
``runs/signoff.csv``, which a whole run on the development build had written at commit b9723de.

Own checks, power, self-tests and hand-off
------------------------------------------

.. code-block:: text

   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share clock-tree scan-shift
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest gated-flops-selftest vt-share-selftest power-selftest clock-tree-selftest eco-route-selftest scan-shift-selftest
   CLOCK clk SS: 10781 register pins 303.3 to 343.4 ps, mean 325.1
   CLOCK clk SS: 12 macro pins 310.5 to 340.0 ps
   CLOCK axi_clk SS: 2714 register pins 304.0 to 336.1 ps, mean 319.5
   FIGURE gated_flops_pct 99.9 (13486 of 13495 flops behind clock gates) exempt: 51 spare_* flops
   FIGURE slvt_share_pct 0.1 (147 of 107923 standard cells; L 28252, R 79524, SL 147; 612 spare_* cells among them)
   UTILIZATION PASS: starting utilization 53.91% (target 54%), cell utilization 53.35% (at most 62%)
   SCAN PASS: 8 chains flushed in 5488 cycles
   POWER RATIO PASS: idle 0.8% (at most 15%), quarter load 23.4% (at most 40%)
   POWER BUDGET PASS: 102.74 mW at full load, 1.06 mW below the budget of at most 103.8 mW
   SLVT SELFTEST: plant _129488_ u_transform_engine.u_transpose.write_address[1]$_DFF_P_ as SLVT on the path
     to u_transform_engine.u_transpose.g_bank[3].u_bank.u_macro/waddr_in[1], hold FF +9.6 ps, planted -9.3 ps, margin 10 ps
   SLVT routed: gave back _129488_ to INVx3_ASAP7_75t_R (hold FF -9.3 ps through it, margin 10 ps)
   SLVT routed: gave back u_transform_engine.u_transpose.write_address[1]$_DFF_P_ to SDFHx1_ASAP7_75t_R (hold FF -4.7 ps through it, margin 10 ps)
   SLVT SELFTEST PASS: 2 planted cells given back, ending at setup SS +8.9 ps and hold FF +9.6 ps
   HANDOFF PASS: 9 views, commit b9723de, MANIFEST.txt in build/grade/handoff
   HANDOFF CHECK PASS: every judged port within 5 ps of the routed layout or explained, LEF pins and obstructions as in the layout
   make signoff: release 1.2 passed the sign-off command, the own checks and their self-tests, the power ratios and budget, the swap's self-test and the hand-off read-back

The hand-off views, from the manifest (commit b9723de, clean):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``txs.gds``
     - 126,114,224
     - ``41a152e3d2ab04ecee2e31e725d562b86e9ee7b1605f36f6597d4b4d7b4057b1``
   * - ``txs.lef``
     - 58,227
     - ``01ee918130478b79953b3b00ade8e16a680efb86c5340c2f75aa3aa3569220b2``
   * - ``txs_ss.lib``
     - 1,007,679
     - ``6379750529480088d375ec980b20c3fe92241124315e0468a2f3a1d80357a06d``
   * - ``txs_ff.lib``
     - 980,351
     - ``9d9cbe7d8b89be0c8f9d992ac2adc90175fb8ba52ec4b2f55863c92a74b1f609``
   * - ``txs.v``
     - 13,731,135
     - ``1ce02bbac48440b8a12cb86b5d78d73d788b61a38b1cb1b67077897c56662fb0``
   * - ``txs.spef``
     - 97,087,140
     - ``e5763c72810d9e06d43caf0322f2bf5fe6ced514fbc6d2308111ea2588a3e256``

Port slacks of the views against the routed layout (``make handoff-check``, worst port of each
group, ps):

.. code-block:: text

   mode  corner group      ports  setup routed    view   diff  hold routed    view   diff  largest port difference
   func  SS     residual     131          46.9    46.9   +0.0         32.2    32.2   -0.0  -6.0 resid_ready setup (1 explained)
   func  SS     result        98          39.2    36.6   -2.5         70.0    70.0   -0.0  -2.5 result_ready setup
   func  SS     AXI4-Lite    106          64.9    64.9   +0.0         34.4    34.4   +0.0  -5.8 s_axi_araddr[5] hold (1 explained)
   func  SS     scan          17         125.5   125.4   -0.0         40.4    40.4   -0.0  -0.7 scan_out[3] hold
   func  FF     residual     131         225.0   224.8   -0.1          5.5     5.6   +0.1  -2.8 resid_ready setup
   func  FF     result        98         247.2   245.5   -1.8         34.8    33.9   -1.0  -1.8 result_ready setup
   func  FF     AXI4-Lite    106         483.2   483.1   -0.1          8.0     8.0   +0.0  -2.6 s_axi_araddr[5] hold
   func  FF     scan          17         259.3   259.3   -0.0         14.1    14.2   +0.1  -0.5 scan_out[5] setup

The utilization check judges the outline against release 1.0's synthesized netlist, from which
it was made; the grade's own netlist fills it to 54.7%. The clock-gating bench on the grade's
copy (``make grade-gating``, run by hand on the development build at commit b9723de, the same
sources) passed with no queue gated clock edge in the three held-beat cases and every one of the
551 enables low within bound after each of 15 drains.

Power at TT with the activity of the three bench runs at 833 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - With the macros (mW)
     - Release 1.1 at 943 ps (r10), standard cells and total (mW)
   * - ``test=workload``
     - 102.74
     - 139.69
     - 87.34, 120.09
   * - ``test=quarter``
     - 24.05
     - 33.79
     - 20.64, 29.35
   * - ``test=idle``
     - 0.83
     - 1.73
     - 0.74, 1.64

Scaled by the clock ratio, release 1.1's full-load figure is 98.9 mW; the grade draws 3.9% more
energy a block in its standard cells, within the 5% of its budget.

Before and after against release 1.1
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r10, 943 ps)
     - Release 1.2 (r13, 833 ps)
   * - Setup slack at SS, hold slack at FF
     - +22.6 ps, +8.9 ps
     - +12.6 ps, +7.6 ps
   * - Clock latency and skew (sign-off)
     - 311.2 ps, 41.5 ps
     - 318.4 ps, 38.1 ps
   * - Latest register at SS (own check)
     - 330.3 ps
     - 343.4 ps
   * - Cells after synthesis, placed
     - 95,982 (patched synthesis), 107,267
     - 96,780, 107,923
   * - LVT, SLVT cells
     - 42,920, 0
     - 28,252, 147
   * - Cell area, wire length
     - 15,207 um2, 516,360 um
     - 15,528 um2, 528,744 um
   * - Static drop
     - 2.38%
     - 2.64%
   * - Standard cells at full load, quarter load, idle
     - 87.34, 20.64, 0.74 mW
     - 102.74, 24.05, 0.83 mW
   * - Pins, pin order, outline
     - release 1.0's
     - release 1.0's (sign-off ``frozen``)
