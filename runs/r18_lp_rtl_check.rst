r18: first whole sign-off of the low-power revision, and the memory gates' place in the tree
============================================================================================

The 0 ps layout of run record r17, built again in the release configuration (``make lp-final``
on 8 threads, which gave the same layout and figures as the 5-thread run), went through the
whole sign-off command with ``--record`` from the working tree of commit cdac2e2. Every check
passed but one:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 2348 s
         fail registers: 1058 of 10460 registers' next states differ from the RTL:
           u_cost_engine.u_combiner.u_node_costs.u_read_clock_gate.u_cell,
           u_cost_engine.u_combiner.u_node_costs.u_write_clock_gate.u_cell,
           u_transform_engine.coef_data[0], ...
         fail macros: 8 of 998 macro inputs differ from the RTL:
           u_transform_engine.u_transpose.g_bank[3].u_bank.u_macro/rclk, ...
   SIGNOFF FAIL txs_lp (not signed off): 29 passed; failed: rtl

The eight macro clock pins that failed are exactly those whose memory gate the tree step had hung
on a net of a tap copy of its unit gate (``u_transform_engine.u_unit_gate.u_cell_tap_00_10``,
``u_cost_engine.u_unit_gate.u_cell_tap_11_11``); the four on the unit gate's own net (two
transpose ports and both SRAMs) passed. The other 1,056 registers that failed are the ones fed by
those memories' read data, such as the transform engine's ``coef_data``. The tree step copies a
unit gate to the taps that hold its loads, and every gate of the RTL keeps a place on the
original's net, so that the command's RTL check can pair it with the gate that clocks it in the
RTL; a copy has no partner there. A memory gate hung below a copy breaks that pairing, although
the copy shares the original's clock, enable and test enable. In releases 1.0 to 1.2 only
buffers hung below copies.

Fix: ``flow/cts_after.tcl`` hangs each memory gate on the earliest net of its own unit gate's
tree within reach, and no longer on a copy's. The layout was taken again from the placement
(``3_place``), with the same synthesis and placement:

.. code-block:: text

   Clock tree: macros round 3, target 319.8 ps, branches 308.0 to 333.4 ps, 0 delay buffers
   SLVT routed after the hold guard (0 of 20796 cells given back): setup SS +8.7 ps, total 0.0 ps;
     SLVT 0 of 99938 logic cells (0.00%); full-load standard cells 85.10 mW
   ECO: after the threshold-voltage recovery: setup SS +8.7 ps, hold FF +9.7 ps

The flow's full-load estimate rose by 0.42 mW (84.68 to 85.10 mW), since the gates of the far
transpose banks now take longer branches of the unit gate's own tree. The figures of the release
configuration come from the release run.
