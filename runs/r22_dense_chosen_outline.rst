r22: the chosen outline, from first placement to the routed layout
==================================================================

The 65% outline of run record r21 was built in the derivative's own configuration
(``flow/config_dense.mk``, ``make dense-final``) four times on 8 threads, each run with one more
fix, judged on its routed layout by the project's checks and the bench's idle power before the
next. The fourth is the derivative's layout: rebuilt from its synthesis in the results folder of
the release (``build/dense/flow``), its DEF came out byte-identical to the run's. The runs used
the working trees of commits 0de22a7 to 75443f4.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Routed setup SS / hold FF (flow)
     - Residual wire, longest
     - Queue memory gates
     - Idle total
   * - 1
     - trial 65%'s settings with the first residual step (the register alone moves)
     - +9.3 / +10.2 ps
     - 148.3 um (``resid_last``: its input buffer stayed where the register had been)
     - on a leaf net 161 um away
     - not measured
   * - 2
     - the first cell behind each residual input moves with the buffers on its way
     - +8.7 / +9.5 ps
     - not measured
     - macro branches up to 470 ps at the tree step
     - not measured
   * - 3
     - a unit gate with memory gates below it stays at the tap nearest them
     - +8.2 / +10.0 ps
     - 54.6 um
     - beside their pins, behind delay buffers
     - 1.677 mW
   * - 4
     - hold repair may use the kit's delay cells
     - +7.9 / +10.5 ps
     - 65.4 um (release 1.3: 68.1 um)
     - beside their pins, behind delay buffers
     - 1.460 mW

Run 1 passed every check of the sign-off command that ran on it (lock to goals; the faults and
the record were not run, since the layout was to change), with the queue's memory gates 161 um
from their leaf driver. Run 3 cured the residual wires and the gates, and the project's clock-tree
check passed (latest macro clock pin 337.2 ps at SS), but its idle total rose to 1.677 mW, over
the 1.642 mW bar. The breakdown put 0.284 mW in the queue's combinational cells against 0.198 mW
in release 1.3: the 130 residual input paths carried 557 hold buffers, mostly BUFx4, against 427
in release 1.3 and 417 in the 65% trial, all toggling with the bench's random data. Hold repair
could only use buffers, since release 1.0's list of cells not to use bars every ``*xp*`` cell, and
the kit's delay cells with them. With the delay cells free (run 4), the same paths carry 373
cells, mostly HB1xp67 and HB3xp67, and the queue's combinational power at idle is 0.090 mW; the
whole block draws 1.460 mW at idle.

First placement
---------------

``make dense-place-figures`` on run 4, timed with the functional constraints and the placement's
wires (ideal clocks), and the flow's own lines:

.. code-block:: text

   == 3_4_place_resized
   PLACED setup SS worst -63.1 ps total -617.9 ps
   PLACED failing endpoints 22   (u_cost_engine 8, u_transform_engine 14; register to register 22)
   == 3_place
   PLACED setup SS worst -59.4 ps total -593.7 ps
   PLACED failing endpoints 25   (u_cost_engine 12, u_transform_engine 13; register to register 25)
   Residual inputs: u_queue.beat_last$_DFF_P_ of resid_last moved from (95.4, 56.4) to (21.3, 43.3) um with 1 buffers
   Residual inputs: _162571_ of resid_valid moved from (88.6, 52.1) to (21.3, 44.1) um with 2 buffers
   RECOVERY placed: 6824 logic cells with a smaller drive
   SLVT placed after the size recovery and legalization: setup SS -33.7 ps, total -414.1 ps; ...
     full-load standard cells 77.13 mW

The twelve memory gates' enables at placement all meet setup at SS, the tightest the first SRAM's
select (+135.5 ps); the queue's unit gate has +264.8 ps. After the tree, in the routed layout
with extracted wires (``make dense-gate-figures``), the two SRAM selects are the tightest at +18.7
and +14.4 ps, the queue gate at +18.9 ps, and the macro clock pins lie at 297.0 to 311.1 ps at
SS.

The routed layout
-----------------

.. code-block:: text

   ECO: after: setup SS +15.2 ps, hold FF +10.0 ps, nothing changed
   ECO: after the threshold-voltage recovery: setup SS +7.9 ps, hold FF +10.5 ps
   Final congestion report: Total 3611922 865053 23.95%   3 / 0 / 18   (11 gcell edges over after the repairs)
   [INFO DRT-0199]   Number of violations = 0.
   FIGURE row_fill_pct 67.18 (the same cells over the rows, 21711 um2, ...; at most the placement density of 79%)
   CLOCK clk SS: 10781 register pins 263.5 to 321.7 ps, mean 305.8
   CLOCK clk SS: 12 macro pins 297.0 to 311.1 ps
   CLOCK axi_clk SS: 2714 register pins 291.9 to 323.5 ps, mean 308.8
   RESIDUAL WIRES PASS: longest 65.405 um (resid_data[88]), reference 68.094 um (resid_last); 87 of 130 ports longer than their own reference length
   DENSE CHECKS PASS

.. list-table:: Power at TT with the memory outputs' activity (``make dense-power``)
   :header-rows: 1

   * - Run
     - Release 1.3 (r19)
     - Derivative, run 4
     - Bar
   * - Full load, total
     - 101.86 mW
     - 99.80 mW
     - 102.87 mW (1% over release 1.3)
   * - Full load, standard cells
     - 85.30 mW
     - 83.23 mW
     - 86.15 mW
   * - Quarter load, total
     - 24.41 mW
     - 23.81 mW
     - 29.37 mW (release 1.1)
   * - Idle, total
     - 1.600 mW
     - 1.460 mW
     - 1.642 mW (release 1.1)

Still open after this record: 87 of the 130 residual ports run a little longer than their own
wire in release 1.3 (the longest is within release 1.3's longest, which is what the check
judges), and the skew of clk's registers at SS is 58.2 ps against 45.9 ps in release 1.3.
