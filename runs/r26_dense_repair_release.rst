r26: release 1.4.1, the repaired compact derivative, from a fresh clone
=======================================================================

``make signoff`` ran from a fresh clone of commit d2b5a01 in a folder beside the project, with
``build/`` a link to an empty folder, on 15 cores, alone on the machine but for the edits of
documents. It rebuilt the 1.0 layout and checked it against run record r9, rebuilt release
1.1's ECO layout and measured it with the memory outputs' activity, rebuilt release 1.3's copy
and layout and measured it as the power reference, wrote the derivative's copy with release
1.4.1's patch, built the derivative's layout, and judged it. The derivative's DEF came out
byte-identical to that of layout E of run record r25 (MD5 948ccbacfb8c20c78511a61b93b15694), so
the figures of r25's whole sign-off run on E are this layout's, and the record check found every
figure equal to the one recorded there.

.. code-block:: text

   ECO BASE PASS: the rebuilt layout is release 1.0's
   ECO STAGE PASS: setup SS +22.6 ps and hold FF +8.9 ps against bars of +20.8 and +7.0 ps, every
     unchanged net of 1.0 held
   RELEASE CHECKSUMS PASS: release 1.3 in build, every file equal to the table
   RELEASE CHECKSUMS PASS: releases 1.0, 1.1, 1.3 in build, every file equal to the table
   DENSE PIN TABLE PASS: flow/pins_release_1_0.txt is release 1.0's rebuilt layout's
   SIGNOFF PASS txs_dense: 31 passed; not applicable: antenna, rebuilt, levels
   DENSE CHECKS PASS
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest
     gated-flops-selftest vt-share-selftest power-selftest clock-tree-selftest eco-route-selftest
     scan-shift-selftest
   MEMORY CLOCK PASS: 12 ports over 11 runs, 449739 accesses in 951210 wrapper clock cycles, every
     access with its edge and no edge without an access
   SELFTEST PASS: the clean copy passed and dense_memory_gate_held dense_memory_access_dropped
     failed of their own kind
   DENSE POWER PASS
   HANDOFF PASS: 9 views, commit d2b5a01, MANIFEST.txt in build/dense/handoff
   HANDOFF CHECK FAIL: shift SS scan_en setup: timed on one side only (routed 4351.783, view None)
   (the same for shift SS hold and shift FF setup and hold)
   HANDOFF CHECK FAIL: func SS s_axi_araddr[7] hold: view 72.2 ps, routed 94.7 ps, difference -22.5 ps
     outside its explained range -11 to -7
   HANDOFF CHECK FAIL: func FF s_axi_araddr[7] hold: view 28.9 ps, routed 42.6 ps, difference -13.7 ps
   HANDOFF CHECK FAIL: explained difference not seen: func SS s_axi_araddr[9] setup; ...
   (the same for func SS s_axi_araddr[7] hold and func FF s_axi_araddr[9] setup)
   FAIL unchanged views (none): check exits 1, wanted 0, no line with 'HANDOFF CHECK PASS'
   make signoff: failed parts: handoff-check handoff-check-selftest
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:31:02

Every part but the hand-off read-back and its self-test passed. The read-back failed for two
causes of its own. The shift mode's constraints now time ``scan_en`` as data, and the Liberty
views, which are of the functional mode, carry no arc for it; and its list of explained
differences was release 1.4's layout's. The router's timer, which writes the views, timed the
new layout's ``s_axi_araddr[7]`` hold at exactly the views' 72.2 ps (SS) and 28.9 ps (FF), on a
path through an OA331x1 and two AO332x1 cells, where OpenSTA gives 94.7 and 42.6 ps. Commit
df34b2d leaves ``scan_en`` out of the judged ports with a printed reason and lists the two new
differences. The read-back and its self-test were then run again in the same build folder, on
df34b2d's script and list, and passed:

.. code-block:: text

   NOTE func SS s_axi_araddr[7] hold: view -22.5 ps, explained: the router's timer on OA331x1 and
     AO332x1 cells, which the view follows; the view is pessimistic
   NOTE func FF s_axi_araddr[7] hold: view -13.7 ps, explained: ...
   NOTE scan_en is not judged: the views are of the functional mode, which holds it low, so they
     carry no arc for it, and in the shift mode it is timed on the routed layout alone
   HANDOFF CHECK PASS: every judged port within 5 ps of the routed layout or explained, LEF pins and
     obstructions as in the layout
   SELFTEST PASS

The views' port slacks against the routed layout (worst port of each group, view minus routed):

.. code-block:: text

   mode  corner group      ports  setup routed    view   diff  hold routed    view   diff
   func  SS     residual     131          43.3    43.4   +0.0         36.0    35.9   -0.1
   func  SS     result        98          34.2    34.0   -0.2         75.6    75.6   +0.0
   func  SS     AXI4-Lite    106         222.2   222.3   +0.1         49.3    49.3   +0.0
   func  SS     scan          16         104.7   103.8   -0.9         75.4    75.4   +0.0
   func  FF     residual     131         249.8   249.7   -0.0          0.8     0.8   +0.0
   func  FF     result        98         269.2   268.9   -0.3         29.5    29.4   -0.1
   func  FF     AXI4-Lite    106         627.6   627.5   -0.1         16.6    16.7   +0.0
   func  FF     scan          16         280.4   280.2   -0.2         20.8    20.8   -0.0
   shift SS     scan          16        4632.7  4631.8   -0.9         75.4    75.4   +0.0
   shift FF     scan          16        4808.4  4808.2   -0.2         20.8    20.8   -0.0

The residual inputs keep 0.8 ps of hold at FF with an ideal input edge (``resid_data[10]``),
where release 1.4 kept 18.9 ps; with the specification's BUFx4 driver the sign-off command finds
at least 5.6 ps.

The sign-off command's checks, in the order they ended (seconds from the start of the command):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 260 s
   PASS  electrical   13 of 13 items passed, 262 s
   PASS  slack        36 of 36 items passed, 273 s
   PASS  corners      11 of 11 items passed, 274 s
   PASS  design       14 of 14 items passed, 290 s
   PASS  crossings    5 of 5 items passed, 314 s
   PASS  frozen       2 of 2 items passed, 322 s
   PASS  macros       11 of 11 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  lvs          7 of 7 items passed, 485 s
   PASS  bench        15 of 15 items passed, 498 s
   PASS  exceptions   3 of 3 items passed, 826 s
   PASS  clocks       16 of 16 items passed, 827 s
   PASS  constrained  19 of 19 items passed, 828 s
   PASS  sdc          23 of 23 items passed, 828 s
   PASS  routing      6 of 6 items passed, 880 s
   PASS  gatesim      22 of 22 items passed, 1087 s
   PASS  power        4 of 4 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 1180 s
   PASS  ir           2 of 2 items passed, 1262 s
   PASS  mutants      2 of 2 items passed, 1362 s
   PASS  rtl          7 of 7 items passed, 1480 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 30 s
   PASS  record       19 of 19 items passed, 0 s
   figures: power_mw=60.463 setup_slack_ns=0.007834 hold_slack_ns=0.005569 timed_endpoints=71471
     synth_cells=90116 die_area_um2=28428 cell_area_um2=14565 wire_length_um=4.6523e+05
   goals: bench_block_interval_cycles 320 (at most 384); bench_max_result_latency_cycles 408
     (at most 512); die_area_um2 28428 (at most 29800); clock_latency_ns 0.29767 (at most 0.35);
     clock_skew_ns 0.044302 (at most 0.08)
   ir: drop/VDD 1.826 % (at most 3), 12.8 mV at u_transform_engine.u_transpose.g_bank[2].u_bank.u_macro;
     drop/VSS 1.6344 % (at most 3), 11.4 mV at u_transform_engine.u_transpose.g_bank[1].u_bank.u_macro
   frozen: ports 0 changes, pin_order 0 changes

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1 (this run)
     - Release 1.4 (run r23)
   * - Extremes run (the never-loaded set's -32768 DC)
     - passes on the copy and both netlists
     - fails (got cost 3856)
   * - Setup slack at SS, hold slack at FF (sign-off, both modes)
     - +7.8 ps, +5.6 ps
     - +10.2 ps, +10.1 ps (shift mode's gated registers untimed)
   * - Endpoints timed over both modes
     - 71,471
     - 57,302
   * - Power and drop (sign-off)
     - 60.46 mW over the full-load window; 1.83% VDD, 1.63% VSS
     - 55.20 mW over the whole run; 1.70% VDD, 1.53% VSS
   * - Clock latency and skew (sign-off)
     - 297.7 ps, 44.3 ps
     - 302.6 ps, 53.1 ps
   * - clk at SS (project's check): registers, macro pins
     - 270.9 to 319.1 ps, 288.0 to 307.2 ps
     - 263.5 to 321.7 ps, 297.0 to 311.1 ps
   * - Memory gate enables at SS, tightest; queue's unit gate
     - +41.1 ps (second SRAM's select); +28.7 ps
     - +14.4 ps; +18.9 ps
   * - Longest residual wire
     - 44.0 um (``resid_data[86]``)
     - 65.4 um (``resid_data[88]``)
   * - Power at TT, project's runs: full (cells), quarter, idle
     - 101.08 (84.50), 24.09, 1.478 mW
     - 99.80 (83.23), 23.81, 1.460 mW
   * - Cells after synthesis, placed; cell area; LVT; HB delay cells
     - 90,116; 100,120; 14,565 um2; 21,738; 3,901
     - 89,651; 98,839; 14,469 um2; 21,373; 3,463
   * - Flops, behind clock gates; scan chains
     - 13,503, 99.9%; 7 x 1,541 on clk, 2,712 on axi_clk
     - 13,495, 99.9%; 7 x 1,539 to 1,540, 2,712

The repaired layout keeps less setup and hold slack than release 1.4's and draws 1.3 mW more at
full load in the project's estimate, all within the bars; the power judge still finds it 0.8%
under release 1.3 at full load. Its netlist has eight more flops, the squares' new bit.

Not run here: the earlier releases' sign-off targets (their configurations now list the
extremes run in ``tb/pending`` and time the shift mode's gated registers, on layouts that were
not judged again); ``make rebuild-check``, whose releases 1.0, 1.1 and 1.3 this run rebuilt equal
to the table; a metal-only change with the derivative's spares; the chip-level use of the 1.4.1
views. The power figures rest on the macros' typical views and are estimates.
