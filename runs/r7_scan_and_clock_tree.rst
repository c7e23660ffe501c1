r7: scan chains, clock trunks and H-tree, whole sign-off
========================================================

r7 is the first layout of the frozen RTL with everything the plan asks for: the eight scan
chains stitched by location, the clock trunks and H-tree with the unit gates as tap drivers,
the routing repair after global routing and the ECO stage after detailed routing. The layout
comes from commit db94c23 (no flow, constraint or RTL file changed after it in this run's
commits), and the sign-off command ran whole on it with ``--record``.

Scan. After the placement without pins, ``flow/scan_stitch.tcl`` cuts each clock domain's flops
into strips of equal count from west to east and runs each chain up and down bands of its
strip, taking one clock gate's flops at a time inside 8 um windows. Grouping by gate halved
the chain links between different gates (5,302 to 2,547) and cut the buffers on chain links
from 2,408 to 1,420 against a plain serpentine order, in a trial layout on the same netlist.

.. code-block:: text

   Scan chains: 0: 1540, 1: 1540, 2: 1540, 3: 1540, 4: 1540, 5: 1540, 6: 1539, 7: 2712 flops;
     23639 um between neighbours, 2547 of them on different clock gates
   SCAN PASS: 8 chains flushed in 5488 cycles

Clock. ``flow/cts_before.tcl`` and ``flow/clock_htree.tcl`` build a trunk from the southwest
pins on M6 and M7 with double width and spacing, a two-level H-tree to 16 taps for ``clk`` and
one level to 4 taps for ``axi_clk``, whose registers sit in the southeast quarter. Each unit gate
drives its taps through copies that share its enable, and a group gate whose registers lie near
several taps is copied once a tap. The tree builder works below the taps, and delay buffers
bring both clocks to one target.

.. code-block:: text

   Clock tree: 12 trunk and H-tree buffers, 40 tap drivers, 65 group gate copies, 609 gated nets
   FIGURE clock_clk_SS_insertion_max_ps 335.8 (estimate: macro clock pins with a typical view)
   FIGURE clock_clk_SS_skew_ps 48.0 (estimate: macro clock pins with a typical view)
   FIGURE clock_axi_clk_SS_insertion_max_ps 329.9
   FIGURE clock_SS_mean_difference_ps 0.3

The first measurement of the floorplan check on r7 failed with ``scan chain 0: breaks after
961 flops``: repair had put a CKINVDCx20 on a chain link, and the check followed only BUF, INV
and HB cells (fixed in commit 7bd4075). The first power analysis stopped with ``94 clock gate
outputs have no activity``, since the tap copies of the gates have names that the RTL does not
have (fixed in commit 923bee4). Both were faults of the project's scripts, not of the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - r6 (no chains, tree builder alone)
     - r7
   * - Setup slack, all modes and corners
     - +20.3 ps
     - +22.8 ps
   * - Hold slack
     - +10.0 ps
     - +9.0 ps
   * - Mean clock arrival at SS, clk and axi_clk
     - 316 and 292 ps
     - 315.0 and 314.7 ps
   * - Skew at SS (own measurement, clk)
     - not measured
     - 48.0 ps
   * - Cells without fill and taps
     - 107,938
     - 106,650
   * - Standard-cell power at TT: full, quarter, idle
     - not measured
     - 87.3, 20.6 (23.6%), 0.74 mW (0.8%)
   * - Detailed-routing DRC
     - 0
     - 0

The whole sign-off run (``signoff run signoff/txs.toml --record``, 57 minutes at ``-j 6``):

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail listed: 2 [[allow]] names that match no finding: unread_input scan_in, constant_output scan_out
   PASS  slack        36 of 36 items passed
           setup/func/SS | 0.022765 ns, ...eighth_high_operand[3][0]$_DFF_P_/QN to u_transform_engine.u_column_transfor...
           hold/func/FF | 0.009008 ns, resid_data[96] to u_queue.beat_data[96]$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/clk | 0.017024 ns (at most 0.04715), mean 0.3075; 0 of 288 port registers over
   PASS  ir           2 of 2 items passed
           drop/VDD | 2.3774 % (at most 3)
   PASS  rtl          7 of 7 items passed
   PASS  goals        4 of 4 items passed
           clock_latency_ns | 0.31106 (at most 0.35)
           clock_skew_ns | 0.041479 (at most 0.08)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL txs (not signed off): 27 passed; failed: structure

Every other check passed, gatesim, equiv, drc, lvs and mutants among them. The structure check
failed because the two allowances for the unstitched scan ports no longer matched anything, now
that the chains read ``scan_in`` and drive ``scan_out``. They were removed (commit c237996), and
``--only structure`` then passed on the same layout (7 of 7). The project's own checks and
their self-tests all passed on r7: four-state run, floorplan and scan plan, utilization, gated
flops, SLVT share, clock insertion and skew at three corners, the scan shift simulation and the
power ratios.
