r19: release 1.3, the low-power revision, from a fresh clone
=============================================================

``make signoff`` ran from a fresh clone of commit 91271a6 in a folder beside the project, with
``build/`` a link to an empty folder, on 15 cores, while the landing test of the same commit ran
beside it for its first 14 minutes. It rebuilt the 1.0 layout and checked it against run record
r9, rebuilt release 1.1's ECO layout and measured it again with the memory outputs' activity,
built the revision's copy, pin table, activity, synthesis and layout, and judged them. The
revision's DEF and netlist came out byte-identical to those of the development runs of run record
r18, and the baseline's power logs identical to run record r16's. The hand-off views were
written and read back, with the ten explained differences of the AXI read path and nothing else
over 5 ps.

.. code-block:: text

   ECO BASE PASS: the rebuilt layout is release 1.0's
   POWER RATIO PASS: idle 0.8% (at most 15%), quarter load 23.6% (at most 40%)
   SIGNOFF PASS txs_lp: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff: release 1.3 passed the sign-off command, the own checks and their self-tests, the
     memory clock check and its self-test, the power ratios and the comparison with release 1.1,
     and the hand-off read-back
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:33:59

Flow
----

Synthesis with no margin gave 89,651 cells. After placement the size recovery took 7,121
candidates one drive smaller and left setup at SS at -13.7 ps (1.5% of the period). The tree step
held back the 12 memory clock gates, hung each on its own unit gate's tree beside its pin, and
balanced every branch with 91 delay buffers; hold repair added 1,447 buffers after the tree. After
routing, release 1.0's electrical ECO changed nothing, and the threshold recovery took 20,796 of
40,116 LVT logic cells to RVT with no cell given back by the hold guard:

.. code-block:: text

   SLVT routed before the recovery: setup SS +19.3 ps ... full-load standard cells 85.99 mW
   SLVT routed after the hold guard (0 of 20796 cells given back): setup SS +8.7 ps ...
     full-load standard cells 85.10 mW
   ECO: after the threshold-voltage recovery: setup SS +8.7 ps, hold FF +9.7 ps

(The recovery's lines carry the ``SLVT`` prefix of the report procedure shared with the speed
grade; no SLVT view is loaded here, and the flow's power estimate reads the kit's memory views.)

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (this run)
     - Release 1.1 (run r10)
   * - Setup slack at SS, both modes and all corners
     - +9.8 ps
     - +22.6 ps
   * - Hold slack at FF
     - +10.1 ps
     - +8.9 ps
   * - Clock latency and skew (sign-off)
     - 311.6 ps, 42.7 ps
     - 311.2 ps, 41.5 ps
   * - Latest register at SS (clk, axi_clk), latest macro clock pin
     - 343.6, 334.9, 325.2 ps
     - 330.3, 329.9, 334.9 ps
   * - Static IR drop
     - 1.59%
     - 2.38%
   * - Cells placed, cell area
     - 99,938, 14,641 um2
     - 107,267, 15,207 um2
   * - LVT cells (``make vt-share``)
     - 21,483
     - 42,920
   * - Frozen ports, pins, pin order and outline against the rebuilt 1.0 DEF
     - kept
     - (release 1.0's layout)

The memory gates' enables at SS against the gates' own clock pins, with extracted wires
(``make lp-gate-figures``), beside the queue's unit gate:

.. code-block:: text

   MEMORY GATE u_queue.g_sram[0].u_sram.u_clock_gate.u_cell (ICGx8DC_ASAP7_75t_L) enable slack SS +22.6 ps
   MEMORY GATE u_queue.g_sram[1].u_sram.u_clock_gate.u_cell (ICGx8DC_ASAP7_75t_L) enable slack SS +59.8 ps
   MEMORY GATE u_cost_engine.u_combiner.u_node_costs.u_read_clock_gate.u_cell ... enable slack SS +224.5 ps
   MEMORY GATE u_cost_engine.u_combiner.u_node_costs.u_write_clock_gate.u_cell ... enable slack SS +516.7 ps
   MEMORY GATE (transpose banks 0 to 3, read and write) ... enable slack SS +415.0 ps to +540.9 ps
   QUEUE GATE u_queue.u_unit_gate.u_cell (ICGx4_ASAP7_75t_L) enable slack SS +18.2 ps
   MACRO CLOCK PIN ... insertion SS 300.7 ps to 325.3 ps

The two SRAM selects and the node-cost read enable are the enables formed within the cycle; the
SRAM selects are the tightest, as at placement, and all twelve meet setup with more slack than
the queue's unit gate. The project's checks:

.. code-block:: text

   XCHECK PASS: no control output unknown after reset, in the RTL over 1046 cycles and in ... 6_final.v over 1046 cycles
   FLOORPLAN PASS: 0 checks failed
   FIGURE own_start_utilization_pct 52.46 (the layout's own netlist, ... beside 53.91% of the netlist the outline was made from)
   UTILIZATION PASS: starting utilization 53.91% (target 54%), cell utilization 50.33% (at most 62%)
   VT SHARE PASS: 0.0% within the specification's 28%
   CLOCK clk SS: 10781 register pins 297.7 to 343.6 ps, mean 317.0
   CLOCK clk SS: 12 macro pins 300.6 to 325.2 ps
   CLOCK axi_clk SS: 2714 register pins 300.9 to 334.9 ps, mean 317.9
   CLOCK TREE PASS: SS insertion within 350.0 ps and skew within 80.0 ps
   SCAN PASS: 8 chains flushed in 5488 cycles
   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share clock-tree scan-shift
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest gated-flops-selftest
     vt-share-selftest power-selftest clock-tree-selftest eco-route-selftest scan-shift-selftest
   MEMORY CLOCK PASS: 12 ports over 11 runs, 447939 accesses in 947014 wrapper clock cycles, every access with
     its edge and no edge without an access
   SELFTEST PASS: the clean copy passed and lp_memory_gate_held lp_memory_access_dropped failed of their own kind

Power
-----

.. list-table:: At TT with the memory outputs' activity, against release 1.1 measured the same way (run record r16)
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Macros (mW)
     - Total (mW)
     - Baseline total (mW)
     - Change of the total
   * - Full load
     - 85.30
     - 16.56
     - 101.86
     - 120.19
     - -15.3% (bar: at least 12% lower)
   * - Quarter load
     - 20.14
     - 4.27
     - 24.41
     - 29.37
     - -16.9% (bar: no higher)
   * - Idle
     - 0.70
     - 0.90
     - 1.60
     - 1.64
     - -2.6% (bar: no higher)

The standard cells at full load are 2.4% under the baseline's 87.36 mW (bar: at least 1%). The
macros' 16.3 mW saving at full load is that of the memory clock gates on the kit's memory views;
the standard cells' 2.1 mW comes from the synthesis without margin and the recoveries.

The judge's lines:

.. code-block:: text

   full     total_mw            120.1857  101.8562  105.7634  -15.25%  at least 12% lower PASS
   full     standard_cell_mw     87.3626   85.2971   86.4890   -2.36%  at least 1% lower PASS
   quarter  total_mw             29.3699   24.4102   29.3699  -16.89%  no higher PASS
   idle     total_mw              1.6421    1.6000    1.6421   -2.56%  no higher PASS
   LP POWER PASS
   POWER RATIO PASS: idle 0.8% (at most 15%), quarter load 23.6% (at most 40%)

The power chain's self-test on the layout (full-load activity given as the idle run's, renamed
cost-engine registers) and the judge's self-test, whose twelve cases include each figure 0.01 mW
over its bar, passed.

Not checked in this run: ``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0``
from this commit; the chip-level use of the 1.3 views; a metal-only change with the spares. The
power figures rest on the macros' typical views and are estimates.
