r11: first placements of the 1.2 GHz speed grade at 833 ps
===========================================================

The grade's flow (``make grade-place``, configuration ``flow/config_1200.mk``) was run on release
1.1's sources (``make grade-sources``) with the grade's mode files at 833 and 1666 ps, pins
placed from the table of the rebuilt 1.0 layout and the 51 spare groups fixed after the taps.
Timing is read at SS with ideal clocks, 5% derates and the flow's placement wire estimates
(``make grade-place-figures``: a session of its own on the written database; the flow's hook reads
the same database with its three corners loaded and comes out up to 2 ps more hopeful). Power is
the standard cells at full load at TT from the workload run's activity at 833 ps, as the swap
prints it. The runs were made with the working tree that commit 257e765 then recorded, on 8
threads each.

Synthesis
---------

Synthesis at 833 ps with RVT and LVT and release 1.0's 60 ps of synthesis margin: 96,787 cells and
17,168 um2 with the macros (release 1.0: 95,530). Its worst estimate, by fan-out wires and ideal
clocks, is -26.9 ps on the path from ``resid_valid`` into the queue's unit clock gate enable
(``u_queue.u_unit_gate.u_cell/ENA``): arrival 486.3 ps against 459.4 ps required.

Placement and sizing with RVT and LVT
-------------------------------------

After the flow's placement and timing repair (``3_4_place_resized``), before the size recovery
and the swap:

.. code-block:: text

   PLACED setup SS worst -19.9 ps total -244.6 ps
   PLACED failing endpoints 33
   PLACED failing unit u_transform_engine 30
   PLACED failing unit u_cost_engine 2
   PLACED failing unit ports 1
   PLACED failing class register to register 32
   PLACED failing class register to port 1

The failing paths are the transform networks' butterfly stages (the column and row networks'
``stage9_value`` registers) and two quantizer lanes, the same kinds of paths that limited
release 1.0, and one output port.

Size recovery and the SLVT swap after detailed placement
--------------------------------------------------------

The swap's lines from the flow's log (``3_5_place_dp``):

.. code-block:: text

   SLVT placed size recovery above 150 ps: 2442 cells one drive smaller, 0 given back, 2442 kept in all:
     setup SS -15.2 ps, total -213.0 ps; SLVT 0 of 102699 logic cells (0.00%); full-load standard cells 94.21 mW
   SLVT placed size recovery above 50 ps: 1591 cells one drive smaller, 56 given back, 5204 kept in all:
     setup SS -15.3 ps, total -235.9 ps; SLVT 0 of 102699 logic cells (0.00%); full-load standard cells 94.04 mW
   SLVT placed round 1 (619 cells, 51 paths below 0 ps, worst -15.3 ps before): setup SS +0.3 ps,
     total 0.0 ps; SLVT 619 of 102699 logic cells (0.60%); full-load standard cells 94.36 mW
   SLVT placed round 2: 0 paths below 0 ps, no cell left to swap

After the swap the written placement reads:

.. code-block:: text

   PLACED setup SS worst -2.0 ps total -2.2 ps
   PLACED failing endpoints 2
   PLACED failing unit u_cost_engine 2

The SLVT share after the swap is 0.60% of the logic cells, and the placement's full-load power
94.36 mW, before the clock tree and hold repair. Placed slack at SS is within 0.3% of the period,
well inside the 5% at which detailed routing may start, so the grade went on to routing.

Runs that decided the configuration
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed, before the swap
     - SLVT cells swapped at placement
     - Routed, flow's estimate
     - Full-load standard cells
   * - first routed grade
     - no recovery
     - -15.1 ps, -183.6 ps total
     - 430
     - setup +10.8 ps, hold +10.0 ps
     - 104.73 mW (the power run at 833 ps, before the budget check existed): over the 103.8 mW budget
   * - synthesis margin 30 ps
     - size recovery at placement, threshold recovery after routing, 30 ps of synthesis margin
     - -51.5 ps, -4,666.8 ps total, 443 paths
     - 4,192 (4.1%)
     - setup +7.3 ps, hold +9.6 ps
     - 107.56 mW before and 106.13 mW after the threshold recovery (flow's estimate)
   * - release configuration
     - size recovery at placement and threshold recovery after routing, 60 ps of synthesis margin
     - -15.3 ps, -236.5 ps total, 51 paths
     - 619 (0.6%)
     - setup +8.7 ps, hold +9.6 ps
     - 102.74 mW (``make grade-power``), 1.06 mW under the budget

The first routed grade met timing but missed the energy budget by 0.93 mW: against release 1.1
scaled by the clock ratio, its combinational logic drew 4.6 mW more, from more LVT cells
(55,000 against 43,000) and larger drives. The threshold recovery after routing took 25,390 LVT
cells with 25 ps or more of setup slack to RVT (1.1 mW), and the size recovery at placement
5,204 cells one drive smaller (0.5 mW at placement). A smaller synthesis margin gave a netlist
1,141 cells smaller that placement then had to mend with 4,192 SLVT cells, and it drew 3.6 mW
more, so the release keeps release 1.0's 60 ps. No retiming was needed: the swap closed the
placement with 0.6% of the cells in SLVT, and no path failed once routed.
