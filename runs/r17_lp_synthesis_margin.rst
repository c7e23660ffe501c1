r17: synthesis margin of the low-power revision, placed and routed
==================================================================

Run record r15 placed the revision with 60 and 30 ps of synthesis margin and found them equal in
power at placement. Both were routed, and two more syntheses were placed and routed, with 0 and
-30 ps, because the routed pair showed the lower margin ahead by 0.9 mW. The synthesis margin is
the setup uncertainty that synthesis adds to the layout's 28 ps: with 0 ps, synthesis aims at the
layout's own constraint, and with -30 ps at a clock 2 ps slower than the part's. Each layout was
then measured by the power chain with the memory outputs' activity (``make power`` with the
revision's variables) and judged against run record r16's baseline. The runs were made with the
working trees of the commits that hold r15 to this record, each flow on 5 or 6 threads.

Placed and routed
-----------------

.. list-table::
   :header-rows: 1

   * - Synthesis margin
     - Cells after synthesis
     - Placed setup SS, worst / total (ps)
     - Placed full-load standard cells (flow's estimate)
     - Routed setup SS / hold FF (flow's figures)
     - Cells to RVT after routing
     - Routed full-load standard cells (flow's estimate)
   * - 60 ps
     - 96,277
     - -22.1 / -120.9
     - 80.95 mW
     - +9.2 / +8.9 ps
     - 27,641
     - 88.99 mW
   * - 30 ps
     - 93,488
     - -13.0 / -59.5
     - 81.01 mW
     - +7.8 / +2.3 ps
     - 23,324
     - 88.06 mW
   * - 0 ps
     - 89,658
     - -13.7 / -112.6
     - 77.34 mW
     - +7.3 / +9.5 ps
     - 18,822
     - 84.68 mW
   * - -30 ps
     - 88,329
     - -19.0 / -137.3
     - 76.64 mW
     - +8.5 / +8.4 ps
     - 21,873
     - 83.20 mW

The placed figures are after the size recovery and legalization; the flow's power estimates read
the kit's memory views, on which the memory outputs' activity does not propagate, and stand only
against each other. Synthesis with less margin leaves fewer and smaller cells, and the placement's
own repair, which sees the real wires, sizes only the paths that need it. From 60 to 0 ps the
placed estimate fell by 3.6 mW and the routed one by 4.3 mW, with the placed slack within 2.4% of
the period in every run.

Power runs at TT
----------------

.. list-table::
   :header-rows: 1

   * - Synthesis margin
     - Full load, standard cells (bar 86.49 mW)
     - Full load, total (bar 105.76 mW)
     - Quarter load, total (bar 29.37 mW)
     - Idle, total (bar 1.64 mW)
   * - 60 ps
     - 89.21 mW
     - 105.77 mW
     - not run
     - not run
   * - 30 ps
     - 88.29 mW
     - 104.86 mW
     - 25.15 mW
     - 1.748 mW
   * - 0 ps
     - 84.87 mW
     - 101.43 mW
     - 24.31 mW
     - 1.597 mW
   * - -30 ps
     - 83.39 mW
     - 99.95 mW
     - 24.08 mW
     - 1.646 mW

Only the 0 ps layout meets every bar. The idle figure decides between 0 and -30 ps. At idle no
gated clock runs, so what is left is the free-running part of the clock tree (trunks, H-trees, tap
drivers and the unit gates' clock pins) and the residual input: the bench drives random data on
``resid_data`` with ``resid_valid`` low, and the input buffers and wires from the fixed residual
pins to the queue's input register switch with it. From the idle breakdowns (mW):

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock network
     - Queue logic
     - Idle total
   * - Release 1.1 (baseline)
     - 0.399
     - 0.231
     - 1.642
   * - 30 ps
     - 0.398
     - 0.358
     - 1.748
   * - 0 ps
     - 0.411
     - 0.197
     - 1.597
   * - -30 ps
     - 0.422
     - 0.231
     - 1.646

Both parts follow the placement of the tree's top and of the 128 input flops, and they move from
layout to layout by up to 0.1 mW, about 6% of the idle total. The 0 ps layout is 2.8% under the
bar; this is the revision's narrowest power margin.

Sign-off timing of two of them (``--only slack,clocks,electrical``):

.. list-table::
   :header-rows: 1

   * - Synthesis margin
     - Setup SS
     - Hold FF
     - Clock latency
     - Clock skew
   * - 60 ps
     - +13.0 ps
     - +8.3 ps
     - 320.0 ps
     - 34.7 ps
   * - 0 ps
     - +13.6 ps
     - +9.1 ps
     - 314.8 ps
     - 41.0 ps

The project's clock-tree check on the 0 ps layout read its macro clock pins at 301.1 to 335.8 ps
at SS, every register within 338.1 ps, skew 42.4 ps. The revision synthesizes with 0 ps
(``LP_SYNTH_MARGIN``), and the release configuration runs on 8 threads.

Two probes that gave nothing
----------------------------

Threshold recovery further down, on the routed 30 ps layout: steps of 25 to 5 ps with a 3 ps
give-back took the flow's estimate from 88.06 to 87.93 mW, 0.13 mW, with setup at SS down to
+1.2 ps; most cells that go to RVT below 25 ps have to come back. The recovery keeps its steps
down to 25 ps and its 10 ps give-back.

The router's own power recovery (``repair_timing -recover_power 100``) on the 30 ps layout after
global routing changed no cell, as on the speed grade's placement.

Not checked here: the full sign-off of any of these layouts, and the hand-off views.
