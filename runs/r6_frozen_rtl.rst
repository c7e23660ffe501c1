r6: first layout of the frozen RTL
==================================

The RTL was frozen at commit 0343173, after the reset synchronizers were changed to pass the
assertion through both flops. The layout was rebuilt on the fixed outline (core 232.092 x
143.640 um) with the committed clock tree flow, and the sign-off command's slack, clocks and
electrical checks were run on it.

The first routed layout (r6a) met every timing check but missed one slew limit:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst hold18269/Y 0.4987 ns (at most 0.32)
   PASS  slack        36 of 36 items passed

hold18269 is a BUFx2 that the hold repair of global routing put ahead of 15 write-mask pins of
a transpose register file. That repair runs after the flow's last slew repair, so nothing sized
the buffer for its load. Two changes followed (commit df191d1). ``flow/route_repair.tcl`` runs
``repair_design`` once more after global routing and routes the changed nets again, which
removes the cause. ``flow/eco_route.tcl`` is an ECO stage after detailed routing that sizes up
any driver still over a slew or capacitance limit with extracted parasitics and reroutes its
nets. Run alone on the r6a routing, the ECO sized hold18269 to BUFx3, rerouted two nets with no
DRC and cleared the miss, but the flow's own hold figure then read -1.8 ps, because a larger hold
buffer is faster. On r6b the ECO found nothing to do.

.. list-table::
   :header-rows: 1

   * - Figure
     - r6a
     - r6b
   * - Setup slack, all modes and corners
     - met
     - +20.3 ps
   * - Hold slack
     - met
     - +10.0 ps
   * - Slew and capacitance
     - 1 pin over
     - none over
   * - Clock checks (tree, port skew, clock slew)
     - not run
     - 16 of 16
   * - Mean clock arrival at port registers, SS
     - not run
     - clk 316 ps, axi_clk 292 ps
   * - Cells, without fill and taps
     - not counted
     - 107,938 and 7 macros
   * - Detailed-routing DRC
     - 0
     - 0

A whole sign-off run on r6b passed 28 checks and failed only the record, whose figures were
still those of r4 (for example 8 excepted endpoints against 16, since the synchronizers no
longer have an asynchronous reset). It ran without the scan chains and the planned clock
structure, which were being added at the time, so r6b stands as the fallback layout of the
frozen RTL and was not recorded.

.. code-block:: text

   PASS  goals        4 of 4 items passed
           clock_latency_ns | 0.31552 (at most 0.35)
           clock_skew_ns | 0.040342 (at most 0.08)
   FAIL  record
           fail excepted_endpoints | 8, recorded as 16 (within 0.02)
   SIGNOFF FAIL txs (not signed off): 28 passed; failed: record
