r23: release 1.4, the compact derivative, from a fresh clone
============================================================

``make signoff`` ran from a fresh clone of commit c03515b in a folder beside the project, with
``build/`` a link to an empty folder, on 15 cores, while ``make signoff-1.2`` of run record r20
ran beside it from another fresh clone for its first two hours, and ``make signoff-1.1`` and
``make signoff-1.3`` (run records r20 and r24) for most of its last 40 minutes; its time is that of
a shared machine. It rebuilt the 1.0 layout and checked it
against run record r9, rebuilt release 1.1's ECO layout and measured it with the memory outputs'
activity, rebuilt release 1.3's copy and layout and measured it as the power reference, built
the derivative's layout, and judged it. The derivative's DEF came out byte-identical to the
development build of run record r22, and its figures equal to that run's.

.. code-block:: text

   ECO BASE PASS: the rebuilt layout is release 1.0's
   RELEASE CHECKSUMS PASS: release 1.3 in build, every file equal to the table
   RELEASE CHECKSUMS PASS: releases 1.0, 1.1, 1.3 in build, every file equal to the table
   SIGNOFF PASS txs_dense: 31 passed; not applicable: antenna, rebuilt, levels
   DENSE CHECKS PASS
   DENSE CHECKS SELFTEST PASS
   MEMORY CLOCK PASS: 12 ports over 11 runs, 447939 accesses in 947014 wrapper clock cycles, every
     access with its edge and no edge without an access
   DENSE POWER PASS
   HANDOFF PASS: 9 views, commit c03515b, MANIFEST.txt in build/dense/handoff
   NOTE func SS s_axi_araddr[9] setup: view -14.5 ps, explained: the router's timer on AO331x1,
     AO332x1 and OA331x1 cells, which the view follows; the view is pessimistic
   NOTE func SS s_axi_araddr[7] hold: view -9.1 ps, explained: ... the view is pessimistic
   NOTE func FF s_axi_araddr[9] setup: view -7.0 ps, explained: ... the view is pessimistic
   HANDOFF CHECK PASS: every judged port within 5 ps of the routed layout or explained, LEF pins and
     obstructions as in the layout
   make signoff: releases 1.0, 1.1 and 1.3 rebuilt equal to the table, and release 1.4 passed the
     sign-off command, the own checks and their self-tests, the memory clock check and its
     self-test, the power ratios and the comparison with releases 1.3 and 1.1, and the hand-off
     read-back
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:03:01
   Exit status: 0

The sign-off command's checks, in the order they ended (seconds from the start of the run):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  design       14 of 14 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  electrical   13 of 13 items passed, 531 s
   PASS  parasitics   3 of 3 items passed, 531 s
   PASS  equiv        6 of 6 items passed, 553 s
   PASS  frozen       2 of 2 items passed, 557 s
   PASS  slack        36 of 36 items passed, 562 s
   PASS  corners      11 of 11 items passed, 573 s
   PASS  macros       11 of 11 items passed, 712 s
   PASS  crossings    3 of 3 items passed, 759 s
   PASS  lvs          7 of 7 items passed, 860 s
   PASS  bench        15 of 15 items passed, 1243 s
   PASS  routing      6 of 6 items passed, 1573 s
   PASS  exceptions   3 of 3 items passed, 1679 s
   PASS  constrained  19 of 19 items passed, 1680 s
   PASS  clocks       16 of 16 items passed, 1680 s
   PASS  sdc          23 of 23 items passed, 1680 s
   PASS  gatesim      22 of 22 items passed, 2011 s
   PASS  power        4 of 4 items passed, 2071 s
   PASS  drc          3 of 3 items passed, 2239 s
   PASS  ir           2 of 2 items passed, 2290 s
   PASS  mutants      2 of 2 items passed, 2385 s
   PASS  rtl          7 of 7 items passed, 2992 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 45 s
   PASS  record       19 of 19 items passed, 0 s
   goals: bench_block_interval_cycles 320 (at most 384); bench_max_result_latency_cycles 408
     (at most 512); die_area_um2 28428 (at most 29800); clock_latency_ns 0.30255 (at most 0.35);
     clock_skew_ns 0.05308 (at most 0.08)
   ir: drop/VDD 1.7 % (at most 3), drop/VSS 1.5321 % (at most 3)
   frozen: ports 0 changes, pin_order 0 changes

Flow
----

Synthesis with no margin gave 89,651 cells, as for release 1.3. After routing, the electrical ECO
changed nothing and the threshold recovery ended under the hold guard with no cell given back:

.. code-block:: text

   SLVT routed recovery above 25 ps: 6592 cells to RVT, 5955 given back, 17849 kept in all:
     setup SS +7.9 ps, total 0.0 ps; SLVT 0 of 98839 logic cells (0.00%); full-load standard cells 83.01 mW
   SLVT routed after the hold guard (0 of 17849 cells given back): setup SS +7.9 ps, total 0.0 ps; ...
   ECO: after the threshold-voltage recovery: setup SS +7.9 ps, hold FF +10.5 ps

Sign-off and own checks against release 1.3
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (this run)
     - Release 1.3 (run r19)
   * - Die
     - 213.138 x 133.380 um, 28,428 um2
     - 236.412 x 147.960 um, 34,980 um2
   * - Starting utilization, row fill, cell utilization
     - 64.90%, 67.18%, 63.49%
     - 53.91% (of release 1.0's netlist), not measured, 50.33%
   * - Setup slack at SS, both modes and all corners
     - +10.2 ps
     - +9.8 ps
   * - Hold slack at FF
     - +10.1 ps
     - +10.1 ps
   * - Clock latency and skew (sign-off)
     - 302.6 ps, 53.1 ps
     - 311.6 ps, 42.7 ps
   * - Latest register at SS (clk, axi_clk), latest macro clock pin
     - 321.7, 323.5, 311.1 ps
     - 343.6, 334.9, 325.2 ps
   * - Skew over every register and macro clock pin of clk at SS (project's check)
     - 58.2 ps
     - 45.9 ps
   * - Static IR drop
     - 1.70%
     - 1.59%
   * - Cells placed, cell area, wire length
     - 98,839, 14,469 um2, 472,630 um
     - 99,938, 14,641 um2, 500,696 um
   * - LVT cells (``make vt-share``)
     - 21,373
     - 21,483
   * - Spare groups
     - 37 of 12 cells
     - 51 of 12 cells
   * - Longest residual pin-to-input-register wire
     - 65.4 um (``resid_data[88]``)
     - 68.1 um (``resid_last``)
   * - Frozen ports and pin order against the rebuilt 1.0 DEF
     - kept (outline and pin places change by design)
     - kept, with outline and pin places

The memory gates' enables at SS against the gates' own clock pins, with extracted wires
(``make dense-gate-figures``):

.. code-block:: text

   MEMORY GATE u_queue.g_sram[0].u_sram.u_clock_gate.u_cell (ICGx8DC_ASAP7_75t_L) enable slack SS +18.7 ps
   MEMORY GATE u_queue.g_sram[1].u_sram.u_clock_gate.u_cell (ICGx8DC_ASAP7_75t_L) enable slack SS +14.4 ps
   MEMORY GATE u_cost_engine.u_combiner.u_node_costs.u_read_clock_gate.u_cell ... enable slack SS +411.2 ps
   MEMORY GATE u_cost_engine.u_combiner.u_node_costs.u_write_clock_gate.u_cell ... enable slack SS +582.3 ps
   MEMORY GATE (transpose banks 0 to 3, read and write) ... enable slack SS +483.9 ps to +606.6 ps
   QUEUE GATE u_queue.u_unit_gate.u_cell (ICGx4_ASAP7_75t_L) enable slack SS +18.9 ps
   MACRO CLOCK PIN ... insertion SS 297.0 ps to 311.1 ps

The project's checks:

.. code-block:: text

   XCHECK PASS: no control output unknown after reset, in the RTL over 1046 cycles and in ... 6_final.v over 1046 cycles
   FLOORPLAN PASS: 0 checks failed
   FIGURE own_start_utilization_pct 64.90 (the layout's own netlist, ... beside 64.90% of the netlist the
     outline was made from and TXS_MIN_UTILIZATION 62%)
   FIGURE row_fill_pct 67.18 (the same cells over the rows, 21711 um2, which leave out the macros and
     their halos; at most the placement density of 79%)
   UTILIZATION PASS: starting utilization 64.90% (target 65%), cell utilization 63.49% (at most 79%)
   GATED FLOPS PASS: 99.9% against the specification's 92% (13486 of 13495; 37 spare_* flops exempt)
   VT SHARE PASS: 0.0% within the specification's 28%
   CLOCK clk SS: 10781 register pins 263.5 to 321.7 ps, mean 305.8
   CLOCK clk SS: 12 macro pins 297.0 to 311.1 ps
   CLOCK axi_clk SS: 2714 register pins 291.9 to 323.5 ps, mean 308.8
   CLOCK TREE PASS: SS insertion within 350.0 ps and skew within 80.0 ps
   SCAN PASS: 8 chains flushed in 5488 cycles
   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share clock-tree scan-shift
   RESIDUAL WIRES PASS: longest 65.405 um (resid_data[88]), reference 68.094 um (resid_last); 87 of 130
     ports longer than their own reference length
   DENSE CHECKS PASS
   DENSE CHECKS SELFTEST PASS
   SELFTEST PASS: the clean copy passed and lp_memory_gate_held lp_memory_access_dropped failed of their own kind

Power
-----

.. list-table:: At TT with the memory outputs' activity; release 1.3's layout rebuilt in this run, equal to the table, and release 1.1's measured the same way
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Total (mW)
     - Release 1.3 total (mW)
     - Bar
   * - Full load
     - 83.23 (release 1.3: 85.30, -2.4%)
     - 99.80
     - 101.86 (-2.0%)
     - each at most 1% above release 1.3
   * - Quarter load
     - 19.53
     - 23.81
     - 24.41
     - total no higher than release 1.1's 29.37
   * - Idle
     - 0.56
     - 1.460
     - 1.600
     - total no higher than release 1.1's 1.642

The judge's lines:

.. code-block:: text

   full     total_mw            101.8562    99.8038  102.8748   -2.01%  at most 1% above release 1.3 PASS
   full     standard_cell_mw     85.2971    83.2324   86.1501   -2.42%  at most 1% above release 1.3 PASS
   quarter  total_mw             29.3699    23.8064   29.3699  -18.94%  no higher than release 1.1 PASS
   idle     total_mw              1.6421     1.4596    1.6421  -11.11%  no higher than release 1.1 PASS
   DENSE POWER PASS
   POWER RATIO PASS: idle 0.7% (at most 15%), quarter load 23.5% (at most 40%)

The judge's self-test (each figure 0.01 mW over its bar, a missing, unparsed or faulty log, a run
without or with part of the memory outputs' activity, a run at another corner, the idle run's
test swapped) and the power chain's self-test on the layout passed.

Not checked in this run: the earlier releases' sign-off targets (run records r20 and r24); the
chip-level use of the 1.4 views; a metal-only change with the derivative's spares. The power
figures rest on the macros' typical views and are estimates.
