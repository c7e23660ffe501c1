r21: outline trials of the compact derivative at 62, 65 and 68%
================================================================

The derivative's outline was chosen from three routed layouts of release 1.3's netlist, one at each
starting utilization that the plan names. ``make dense-outline`` derives them from release 1.3's
synthesized netlist as release 1.0's outline was derived (13,510 um2 of cells with every flop
counted as its scan twin, 3,979 um2 of macros, a 1.6:1 die with a 2.16 um margin):

.. code-block:: text

   OUTLINE 62%: die 218.106 x 136.350 um (29739 um2), core 213.786 x 132.030 um, rows about 22602 um2,
     synthesized fill 59.8%, after growth 64.4%, PLACE_DENSITY 0.75
   OUTLINE 65%: die 213.138 x 133.380 um (28428 um2), core 208.818 x 129.060 um, rows about 21326 um2,
     synthesized fill 63.4%, after growth 68.3%, PLACE_DENSITY 0.79
   OUTLINE 68%: die 208.494 x 130.410 um (27190 um2), core 204.174 x 126.090 um, rows about 20120 um2,
     synthesized fill 67.1%, after growth 72.4%, PLACE_DENSITY 0.83

Each trial ran in a configuration of its own (``flow/config_dense_62.mk`` and the others, make
``dense-grt`` and ``dense-final`` with ``DENSE_TRIAL``), on 4 threads, with the derivative's pin
plan, macro placement, spare groups and scan chains, all from the same synthesized netlist, which
is byte-identical to release 1.3's. The routed layouts were timed by the sign-off command's
``slack``, ``clocks``, ``electrical`` and ``routing`` checks (``make dense-trial-timing``), and
the idle power was measured from the bench with the memory outputs' activity (``make
dense-trial-idle``). The trials ran on the flow scripts that commit 4c646ed holds, before the
residual-input step of global placement and the unit-gate setting joined ``flow/config_dense.mk``,
so the figures below are those of the trials as routed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 62%
     - 65%
     - 68%
     - Release 1.3 (r19)
   * - Die (um2)
     - 29,739
     - 28,428
     - 27,190
     - 34,980
   * - Row fill after routing (cells over the rows)
     - 64.4%
     - 68.3%
     - 72.3%
     - 52.6%
   * - Placed setup at SS after the size recovery, worst / total (ps)
     - -30.9 / -721
     - -10.8 / -15
     - -36.4 / -765
     - -13.7 / -113
   * - Global-route overflow, first pass / after the repairs (gcell edges)
     - 21 / 1
     - 22 / 19
     - 5 / 5
     - 0 / 0
   * - Routing violations after detailed routing
     - 0
     - 0
     - 0
     - 0
   * - Setup at SS / hold at FF, sign-off (ps)
     - +11.0 / +9.8
     - +11.2 / +9.3
     - +13.3 / +6.7
     - +9.8 / +10.1
   * - Sign-off ``clocks``
     - pass
     - fail: clock slew 81.0 ps at TT on 10 pins (at most 60)
     - pass
     - pass
   * - Idle total at TT (at most 1.642 mW)
     - 1.675 mW
     - 1.618 mW
     - 1.668 mW
     - 1.600 mW
   * - Residual wire, longest (release 1.3: 68.1 um, ``resid_last``)
     - 104.3 um
     - 110.9 um
     - 109.9 um
     - 68.1 um
   * - Residual wire, mean
     - 32.8 um
     - 32.5 um
     - 33.6 um
     - 28.8 um

The overflow of the global router was small in every trial and lay on M6 in two or three hot
spots (the AXI register block by the south pins, and the west side of the transpose column), as
the congestion maps show (``make dense-trial-figures``: the router run again in openroad on each
trial's DEF after global routing). No trial reached zero overflow, so the plan's gate for detailed
routing was not met as written; since detailed routing took about three minutes a trial and is the
stage at which a dense outline fails, all three were routed, and each came out with no violation.

.. image:: r21_congestion_62.png
   :width: 32%
.. image:: r21_congestion_65.png
   :width: 32%
.. image:: r21_congestion_68.png
   :width: 32%

Idle power
----------

The idle totals spread by 0.057 mW, more than the bar leaves (release 1.3 is 0.042 mW under it),
and they do not follow the density. The breakdown by unit puts the difference in the queue's
combinational cells (0.198 mW in release 1.3, 0.217, 0.247 and 0.274 mW at 65, 68 and 62%) and,
at 68%, in the top of the clock tree (0.414 against 0.398 mW). The queue's share is the
residual input path, which the bench drives with random data while ``resid_valid`` is low: the
input buffer and the hold buffers before each input register toggle every cycle. The trials
carry 417 (65%), 476 (68%) and 608 (62%) buffers on those paths against 427 in release 1.3, so
the idle figure moves with hold repair on the input paths as much as with wire length.

Residual wires
--------------

Most residual data bits run from the west pins over the queue SRAM to registers in the queue
channel, 24 to 35 um in every layout, a micron or two longer than in release 1.3 on most bits.
The longest is ``resid_last``: its register (``u_queue.beat_last``) is pulled east by its fanout,
to 90 um from the west edge, against 24 um in release 1.3. The derivative's flow therefore moves
any first cell behind a residual input that lands farther than 60 um from its pin after global
placement, with the buffers on its way, beside the queue's input registers at its pin's height
(``flow/global_place_dense.tcl``).

The memory gates of the queue
-----------------------------

The 65% trial failed the clock slew limit on ten registers of the queue
(``u_queue.meta_strobe``), on a leaf net that also carries both queue SRAMs' memory clock gates.
The gates hang on the earliest net of the queue unit gate's own tree within 40 um of their pins,
or the nearest net when there is none. In release 1.3 the queue's gated registers lay beside the
SRAMs. In all three trials they moved toward the centre, and the nearest leaf was 91 to 163 um
away. That wire sat on the leaf net. The other two trials passed the limit with less margin. The
derivative's flow keeps each unit gate that has memory clock gates below it at the tap nearest
those gates (``TXS_UNIT_GATE_AT_MEMORIES``), so the gates find a net of their own tree within reach.

Choice
------

In the plan's order, 68% was not taken: its idle total, 1.668 mW, is over the 1.642 mW bar. 65%
met the bar at 1.618 mW, routed with no violation and met setup and hold at sign-off; its clock
slew miss has the cause and fix above, which the chosen layout carries. The derivative takes the
65% outline: a die of 213.138 x 133.380 um (28,428 um2), 81.3% of release 1.0's. Its core is
written into ``flow/config_dense.mk``.

Not checked in the trials: the sign-off command's other checks, full-load and quarter-load power,
and the residual wires after the residual-input step, which came after the trials; the chosen
layout's runs give them.
