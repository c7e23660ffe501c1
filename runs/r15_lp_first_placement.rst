r15: first placements of the low-power revision at 943 ps
==========================================================

The revision's flow (``make lp-place``, configuration ``flow/config_lp.mk``) was run on its copy
(``make lp-sources``: release 1.1's sources with the memory clock gates of ``eco/txs_1_3.patch``)
with release 1.0's mode files at 943 and 1886 ps, pins placed from the table of the rebuilt 1.0
layout and the 51 spare groups fixed after the taps. Two syntheses were placed side by side, one
with release 1.0's 60 ps of synthesis margin and one with 30 ps, each on 6 threads. Timing is read
at SS with the flow's placement wire estimates (``make lp-place-figures``, a session of its own on
the written database), with ideal clocks at placement and with the built tree after the clock
tree step (``make lp-cts``, ``make lp-cts-figures``). Power is the standard cells at full load at
TT from the workload run's activity, as the size recovery prints it; in these runs the memory
outputs did not yet carry the bench's activity, so the figures stand only against each other. The
runs were made with the working tree that the commit of this record holds.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Synthesis margin
     - Cells
     - Area with macros (um2)
     - Estimate at 943 ps
   * - 60 ps (release 1.0's)
     - 96,277
     - 16,931.6
     - met, 0 ps to spare
   * - 30 ps
     - 93,488
     - 16,701.2
     - met, 4 ps to spare

Both have the 12 memory clock gates as ``ICGx1_ASAP7_75t_R`` cells of the clock-gate wrapper, which
the clock tree step swaps for ``ICGx8DC_ASAP7_75t_L``.

Placement and size recovery
---------------------------

For the 60 ps synthesis, after the flow's placement and timing repair (``3_4_place_resized``) and
after the size recovery and legalization (``3_place``):

.. code-block:: text

   3_4_place_resized
   PLACED setup SS worst -20.6 ps total -97.2 ps
   PLACED failing endpoints 14
   PLACED failing unit u_transform_engine 14
   PLACED failing class register to register 14
   3_place
   PLACED setup SS worst -22.1 ps total -120.9 ps
   PLACED failing endpoints 23
   PLACED failing unit u_transform_engine 17
   PLACED failing unit u_cost_engine 6
   PLACED failing class register to register 23

The size recovery took 6,868 of 9,022 candidate cells one drive smaller and gave the standard
cells 0.18 mW (81.13 to 80.95 mW over its steps). The failing paths are the transform networks'
butterfly stages and quantizer lanes, the paths that limited release 1.0.

.. list-table::
   :header-rows: 1

   * - Synthesis margin
     - Placed setup SS, worst / total (ps)
     - Failing endpoints
     - Logic cells
     - Full-load standard cells after recovery
   * - 60 ps
     - -22.1 / -120.9
     - 23
     - 102,353
     - 80.95 mW
   * - 30 ps
     - -13.0 / -59.5
     - 12
     - 98,399
     - 81.01 mW

Both placements are within 2.4% of the period at SS, inside the 5% at which routing may start. At
placement the two differ by 0.06 mW, less than the placement's own uncertainty against routing,
so the placed figures do not decide the margin. In release 1.2 at 833 ps the 30 ps synthesis came
out 3.6 mW higher after routing. Both were therefore routed, and the routed power at full load
decides (run record r17).

Memory clock gates
------------------

Enable slack at SS against each gate's own clock pin, with the built tree (``4_cts``, 60 ps
synthesis), beside the queue's unit gate:

.. list-table::
   :header-rows: 1

   * - Gate (ICGx8DC LVT)
     - Enable
     - Slack (ps)
   * - node-cost file, read
     - formed within the cycle
     - +306.8
   * - node-cost file, write
     - flop
     - +581.4
   * - SRAM 0
     - formed within the cycle
     - +121.7
   * - SRAM 1
     - formed within the cycle
     - +108.3
   * - transpose banks 0 to 3, read
     - flop
     - +536.5, +527.7, +574.3, +569.3
   * - transpose banks 0 to 3, write
     - flop
     - +633.6, +627.6, +506.8, +499.2
   * - queue unit gate (ICGx4 LVT)
     - formed within the cycle
     - +67.1

With ideal clocks at placement the same enables had +198.5 ps (SRAM 0) and more. The SRAM selects
are the tightest of the twelve, because they come from the sequencer's row start through the
queue's read and write choice.

The clock tree step held back 12 memory clock gates (and no bare macro clock pin), hung each
beside its macro pin on the earliest net of its unit gate's tree within reach, and balanced the
macro branches with delay buffers ahead of the gates:

.. code-block:: text

   Clock tree: 0 macro clock pins and 12 memory clock gates held back
   Clock tree: clk taps round 0, target 331.8 ps, branches 190.9 to 358.5 ps, 23 delay buffers
   Clock tree: macros round 0, target 331.8 ps, branches 269.0 to 279.3 ps, 12 delay buffers
   Clock tree: macros round 2, target 331.8 ps, branches 324.2 to 338.0 ps, 0 delay buffers
   Clock tree: 117 delay buffers

Read with the placement's wire estimates and propagated clocks in a session of its own, the macro
clock pins' insertion estimate at SS is 349.5 to 365.2 ps (60 ps synthesis) and 339.1 to 368.3 ps
(30 ps), above the tree step's own 324 to 338 ps, and up to 15 ps over the specification's 350 ps.
The estimate is watched at routing, where the extracted wires replace it; release 1.1 read 334.9 ps
at its latest macro clock pin in the project's clock-tree check (run record r10).

What was not checked here
-------------------------

The memory outputs' activity was not in these power figures, hold was not read, and the tree's
insertion at the registers was not read in the separate session.
