r9: release 1.0, make signoff from a fresh clone with the release bars
=======================================================================

``make signoff`` ran in a fresh clone of commit 14dc256, with an empty build folder: synthesis,
the whole layout, the sign-off command with ``--release``, the project's own checks and their
self-tests, the power figures and ratios, and the hand-off views with their read-back, in 64
minutes on 15 cores. The session's own environment was used, not an empty home folder. The
layout came out identical to that of r7 and r8 (the final DEF is byte for byte the same), so
the changes since r8 (the limits with the die-area goal, the ECO stage's timing guard, the
bench's ``CTRL`` timing tests, the clock-gating bench and the planted faults, and the hand-off
views written a session a corner) changed no cell or wire. Every recorded figure matched
``runs/signoff.csv``.

.. code-block:: text

   ECO: before: setup SS +17.8 ps, hold FF +9.5 ps
   ECO: 0 pins over a slew or capacitance limit
   ECO: after: setup SS +17.8 ps, hold FF +9.5 ps, nothing changed
   PASS  slack        36 of 36 items passed, 423 s
   PASS  clocks       16 of 16 items passed, 1068 s
   PASS  mutants      2 of 2 items passed, 1510 s
   PASS  rtl          7 of 7 items passed, 2010 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 9 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share clock-tree scan-shift
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest gated-flops-selftest
     vt-share-selftest power-selftest clock-tree-selftest eco-route-selftest scan-shift-selftest
   ECO SELFTEST PASS: 3 planted cells undone, ending at setup SS +17.8 ps and hold FF +9.1 ps
   POWER RATIO PASS: idle 0.8% (at most 15%), quarter load 23.6% (at most 40%)
   HANDOFF PASS: 8 views, commit 14dc256, MANIFEST.txt in build/handoff
   HANDOFF CHECK PASS: every judged port within 5 ps of the routed layout or explained, LEF pins
     and obstructions as in the layout
   make signoff: the sign-off command, the own checks, their self-tests, the power ratios and the
     hand-off read-back all passed

The command's figures: setup slack +22.8 ps at SS and hold slack +9.0 ps at FF over both modes,
clock latency 311 ps and skew 41.5 ps, IR drop 2.38%, die 34,979.5 um2 against the goal of
34,980, 95,530 cells after synthesis and 106,643 placed, 99.9% of lines and 99.1% of branches
covered, 90% of mutants caught (27 of 30 and 18 of 20), 0 router violations. The five
survivors are the same as before. The two clock-gate enables among them are caught by the
clock-gating bench, which the ``faults`` check confirmed by planting each.

The ECO stage's own timing reads setup 5.0 ps more cautious and hold 0.5 ps more hopeful than
the sign-off command, because its extraction differs; with the command's SPEF read into the
stage's session the two agree within 0.2 ps.

Power
-----

``make power`` at TT (typical views of the cells and macros, 0.7 V, 25 C), with the activity of
the three bench runs on the routed database:

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Internal, switching, leakage (mW)
     - Macros (mW)
     - Total (mW)
   * - ``test=workload``
     - 87.34
     - 48.16, 39.13, 0.05
     - 32.75
     - 120.09
   * - ``test=quarter``
     - 20.64
     - 11.51, 9.07, 0.05
     - 8.71
     - 29.35
   * - ``test=idle``
     - 0.74
     - 0.45, 0.21, 0.08
     - 0.90
     - 1.64

At full load the five register files take 28.74 mW and the two SRAMs 4.01 mW, from the kit's
typical views. The 1,092 pins between the memories' read data and the next registers carry no
activity, so their switching is missing from both columns.

Hand-off views
--------------

``make handoff`` wrote the views from the routed database of this run; the manifest names
commit 14dc256 (clean) for the views and for the layout.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``txs.gds``
     - 123,597,862
     - ``0a9f673756cfc3c1e757eeaa9e7b568140dc4b6316df9c6a7b4c6bf784bcf6dc``
   * - ``txs.lef``
     - 58,127
     - ``6c5bd799a7b46d13f7e74fca28ebd54525037ac50215dda3f3d7b3b1864e3097``
   * - ``txs_ss.lib``
     - 998,073
     - ``caf8fc738b1d4b7214aa34464ba3c728fb5cd4aa2f152c6d1b46ad1689953009``
   * - ``txs_ff.lib``
     - 991,634
     - ``ef49ed635e6eff8062b0fbd4fba2fa3c3531e01b05631988eca786e560ca52fd``
   * - ``txs.v``
     - 13,585,573
     - ``f414106f9a3555191f3c2f7be8a529e45ecd811309bcd78fc805956c7c894dbd``
   * - ``txs.spef``
     - 96,314,293
     - ``005e337be7c55719504ca7bd52d3626266456e0c82709ba98b6da74384a7940e``
   * - ``txs_func.sdc``
     - 162,382
     - ``648f9b73bb2ce01ffe8e40589672393a99e109d788f329392d43785c4f4db78f``
   * - ``txs_shift.sdc``
     - 162,402
     - ``b9ad475749f12e2f3d2f177cdbaa0c666dc8eff22e61a1cd0c0964d85f04298e``

The GDS carries its write time, so its checksum changes with every build of the same layout.
The read-back compared the Liberty views with the routed block's own timing, port by port:

.. code-block:: text

   mode  corner group      ports  setup routed    view   diff  hold routed    view   diff  largest port difference
   func  SS     residual     131         128.2   122.7   -5.5         22.0    21.9   -0.0  -6.6 resid_ready hold (2 explained)
   func  SS     result        98         131.4   131.1   -0.3         59.9    59.3   -0.6  -0.6 result_ready hold
   func  SS     AXI4-Lite    106         196.9   182.6  -14.3         35.2    35.2   -0.0  -21.9 s_axi_araddr[9] hold (5 explained)
   func  SS     scan          17         204.9   204.9   +0.0         27.6    27.6   -0.0  -0.6 scan_out[2] setup
   func  FF     residual     131         280.8   280.8   -0.0          4.9     5.0   +0.0  -2.8 resid_ready setup
   func  FF     result        98         305.0   305.0   -0.0         22.9    22.7   -0.2  -0.5 result_data[21] setup
   func  FF     AXI4-Lite    106         601.6   594.7   -6.9         11.2    11.2   -0.0  -10.9 s_axi_araddr[9] hold (2 explained)
   func  FF     scan          17         323.0   322.7   -0.3          0.3     0.3   +0.1  -0.5 scan_out[4] setup
   shift SS     scan          17        4732.9  4732.9   +0.0         27.6    27.6   -0.0  -0.6 scan_out[2] setup
   shift FF     scan          17        4851.0  4850.7   -0.3          0.3     0.3   +0.1  -0.5 scan_out[4] setup

Both sides are timed without the ports' driving cells, which is why hold at the residual and
scan inputs reads lower here than in the sign-off command's timing with its driver. The reset
inputs were not compared, since their bound has no Liberty form. The LEF's 356 signal pins and
two supply pins matched the layout in name, layer, shape and side, and every routing layer is
blocked over the whole die.

Not checked in this run: the macros' own timing and power beyond their typical views, and the
chip-level use of the views, which needs a top level.

Checksums behind the headers
----------------------------

The checksums below are those of the netlist, LEF and SPEF views of this run without their
three-line header, which names the commit. They were taken from the run's hand-off folder after
the run, and they are what a rebuild of release 1.0 must give for its ``6_final.v``, its LEF
abstract and its ``6_final.spef``. The ECO stage of release 1.1 stops unless they match.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 behind the header
   * - ``txs.v``
     - 13,585,340
     - ``b0d2d98470665707cce3ad2f34e3c82b33b869050413736e5f779b04e60911b3``
   * - ``txs.lef``
     - 57,863
     - ``70365908953368eca566bacbbb1e8411fdf91e64082f1206ec8dfe1ca4dc81bd``
   * - ``txs.spef``
     - 96,314,036
     - ``b3a1368c4070782aeba6c2cb7f8e444940c6dee2892e2ee10a203301552cec3b``
