TXS integration notes
=====================

TXS is delivered as a flat hard macro, one in each of the transcoder's eight encoder pipes.
It runs on the pipe's core clock and a half-rate AXI4-Lite clock, takes residual blocks on
its west edge and returns results on its east edge. Its behaviour at the ports is given in
the TXS interface specification, and its internal design in the TXS design plan. These notes
cover what the chip needs to place, connect and time it.

Releases offered:

- release 1.3.1 (``txs_lp``), the low-power revision of the 1.06 GHz part, in release 1.0's slot;
- release 1.2.1 (``txs_1200``), the 1.2 GHz speed grade, in the same slot of the faster part;
- release 1.4.1 (``txs_dense``), the compact derivative of the low-power part, in a slot 19%
  smaller.

Releases withdrawn: 1.0, 1.1, 1.2, 1.3 and 1.4 keep a fault of the quantizer and are no longer
offered. With a configuration set that was never loaded (steps of 0), a coefficient of exactly
-32768 loses its squared error of 2^30, so a search under such a set can return a tree whose cost
leaves it out, against the interface specification, section Quantizer and distortion. Releases
1.2.1, 1.3.1 and 1.4.1 carry the square in 31 bits. Release 1.3.1 replaces releases 1.0, 1.1
and 1.3 in their slot, release 1.2.1 replaces release 1.2 (and releases 1.0 and 1.1 where the
faster part takes them), and release 1.4.1 replaces release 1.4.

The sections from Views to Known weaknesses describe release 1.1, release 1.0 changed by a
functional ECO on its routed layout, which is withdrawn; they stand here because releases 1.2.1
and 1.3.1 keep its ports, outline, pins, clocks, resets, port budgets, supply and scan, and its
kind of views. The queue's unit clock gate opens only on a beat that is accepted, so a residual
source that holds ``resid_valid`` while ``resid_ready`` is low does not keep the queue's clocks
running. The offered releases are described in sections of their own at the end of these notes,
with how each differs from release 1.1.

Views
-----

``make handoff`` builds every view from the routed database into ``build/handoff/``, and
``make signoff-1.1`` builds those of release 1.1 from the ECO layout, with the spare-cell list
added. ``make signoff-1.3.1``, ``make signoff-1.2.1`` and ``make signoff`` build those of
releases 1.3.1, 1.2.1 and 1.4.1 in the same set.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - File
     - Contents
   * - GDS
     - ``txs.gds``
     - Layout with the kit's standard cells merged in. The kit's memory macros are
       abstracts, so ``fakeram_256x128`` and ``fakeregfile_64x64`` appear as empty cells
       that the chip's merge must fill.
   * - LEF
     - ``txs.lef``
     - Outline, pins and obstructions, with every layer in use blocked over the die. The
       block uses M1 to M9, so no chip wiring passes over it.
   * - Liberty
     - ``txs_ss.lib``, ``txs_ff.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
       each written in a session that loads only its own corner, from the routed block with
       extracted parasitics and without the ports' driving cells. They include the clock
       insertion delay. The delay arcs carry no on-chip variation derate, so the chip
       applies its own to them; the setup and hold constraints include the block's.
   * - Netlist
     - ``txs.v``
     - Final netlist, with the scan chains stitched.
   * - SPEF
     - ``txs.spef``
     - Parasitics of the routed block
   * - SDC
     - ``txs_func.sdc``, ``txs_shift.sdc``
     - The block's constraints in the functional and the scan shift mode, written out
       resolved from the routed block. The port budgets name as reference pin the clock pin
       of a register at the mean clock arrival of its clock, so the files need none of the
       project's scripts.
   * - Spare cells
     - ``txs_spare_cells.txt``
     - Release 1.1 only: the name, cell and lower left corner (um) of every spare cell, see
       Spare cells.
   * - Manifest
     - ``MANIFEST.txt``
     - Size and SHA-256 of every view, the commit it was made at (marked ``-dirty`` when the
       tree had uncommitted changes), and the routed database and files it came from. Each
       text view opens with a comment that names the same commit and database.

The memory macros have only a typical timing view. Their paths are timed with a 10% derate
at both corners, so every figure in the Liberty models that involves a macro path is an
estimate.

``make handoff-check`` reads the views back before they are handed over. Each Liberty model is
timed in place of the block with the port budgets below and compared, port by port, with the
routed block's own timing at the same corner, and the LEF's pins, sides, layers, outline and
obstructions are compared with the routed layout. Nine ports differ by more than 5 ps, all
with the model on the pessimistic side: four AXI read-address inputs by up to 22 ps at SS,
where the models' writer times AO and OA cells of that path differently from the sign-off
timer, and ``resid_ready`` by 6.6 ps at SS. The reset inputs, whose bound is a maximum delay
without clock latency, cannot be expressed as a Liberty arc and are not compared.

Pins and outline
----------------

The outline is a 1.6:1 rectangle with its long side east-west, 236.412 um by 147.960 um, as
the LEF gives it. Signal pins are on these edges and layers:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - South, at the west corner
     - M5
   * - ``resid_*`` (131 pins)
     - West
     - M4 and M6, alternating
   * - ``result_*`` (98 pins)
     - East
     - M4 and M6, alternating
   * - ``s_axi_*`` (106 pins)
     - South
     - M5
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - South
     - M5

The residual generator should sit to the west and the consumer of results to the east, and
the clock spine should end at the southwest corner.

Clocks
------

``clk`` has a period of 943 ps. ``axi_clk`` has a period of 1,886 ps and must be divided
from ``clk`` outside the block, with its rising edges aligned with those of ``clk`` at the
block's pins. The block times every path between the two clocks as a single-cycle path and
has no synchronizer between them, so any skew between the two clock pins reduces the slack
of those paths. The AXI4-Lite master must be clocked by ``axi_clk`` or by the same phase of
``clk``.

Inside the block, both clock trees start at the southwest corner and are built to one
insertion delay of at most 350 ps from their pins, matched within 20 ps of each other, with a
skew of at most 80 ps. In the closing run the mean insertion at SS was 311 ps, the latest
register 331 ps after its pin and the latest macro clock pin 336 ps (an estimate, see
Macros), and the two clocks' means were 0.3 ps apart. The pipe's clock spine must deliver
both pins with the same latency and treat 311 ps as the block's insertion delay, which the
Liberty models also carry in their arcs.

In the scan shift mode both clocks run at 10 ns (100 MHz). The shift mode's constraints leave
``scan_en`` free rather than holding it high, because a timer passes no clock through a clock
gate whose test enable is held at 1. Every register then keeps its clock, and each chain link
and capture path is timed for setup and hold at SS and FF.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low. Each may be asserted and released at
any time: both edges pass a two-flop synchronizer on the reset's own clock inside the block,
so neither needs a timing relation with the clocks, and the block's outputs change only at
clock edges, also when a reset is asserted. The reset takes effect at the second edge of its
clock after the input falls. Every other register resets synchronously, so both clocks must
keep running while a reset is asserted. A reset must be held for at least four cycles of its
own clock, which lets it pass the clock gates and reach every register.

An AXI reset also flushes the core, and it clears ``ENABLE`` and both configuration sets.
After it, firmware must load a configuration set and then set ``ENABLE``. A core reset alone
drops every block in flight but keeps the registers. No port accepts a transfer while the
logic behind it is in reset, and an access in the first cycle after the release is accepted.
The full rules are in the TXS interface specification, section Clocks and resets.

A write to ``CTRL`` reaches the residual port five ``clk`` edges after the edge that accepts
it, and its response is accepted one edge earlier at the soonest, so every block whose first
beat follows the write response uses the new ``ENABLE`` and configuration set. Firmware that
switches sets between frames therefore needs no handshake with the residual source beyond
waiting for the response. The interface specification, section Registers, gives the exact
window.

Port budgets
------------

Port delays are those of the specification. They count from the mean arrival of the clock at
the block's registers, and every port register is clocked within 5% of the period of that
mean. Each port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside, each direction
     - Left inside (less 28 ps uncertainty)
   * - ``resid_*``
     - ``clk``
     - 424 ps
     - 491 ps
   * - ``result_*``
     - ``clk``
     - 377 ps
     - 538 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 850 ps
     - 1,008 ps

The scan ports are timed in both modes against the clock of their chain, with half its
period outside the block (5 ns in the shift mode at 10 ns). In the shift mode the other ports
keep their functional budgets.

In release 1.1, ``resid_valid`` reaches the queue's unit clock gate through the new enable
cone, so its setup slack at SS against its budget fell from 130.5 ps to 72.5 ps, timed without
a port driver as the Liberty views are. ``resid_ready`` leaves 7.8 ps less at SS (120.4 ps),
since the isolating buffer and the new wires load and couple to its logic, and
``result_valid`` 4.1 ps less (211.1 ps); every other port is within 2.1 ps of release 1.0 at
SS and FF (run record r10).

For hold, every input is timed with a delay outside of 0 ps, counted like the budgets from
the mean clock arrival at the registers, and the 8 ps hold uncertainty of the specification.
The worst input, a ``resid_data`` bit, has 8.9 ps to spare at FF in release 1.1 (9.0 ps in
1.0). A source whose data can
change earlier than the mean clock arrival inside the block needs hold buffers on the chip's
side, which the FF Liberty model shows.

Supply
------

``VDD`` and ``VSS`` are straps on M9 across the block, and the chip's grid should connect to
every strap. Signals inside the block use M1 to M7, and M8 and M9 carry its power mesh.

The block's static drop is held to 3% of the supply on each rail, measured from its M9 pins
with each 256x128 SRAM taken as 3 mW and each 64x64 register file as 1.5 mW (13.5 mW for the
seven macros) added to the macros' own power, at the power of the workload testbench run. The
closing run measured 2.38% on ``VDD`` and 2.25% on ``VSS``, averaged over the whole run
(configuration, full load, drains and paced blocks); release 1.4.1 takes the full-load part
alone. The drop of the chip's grid up to those pins adds to the
block's, so the chip's budget must leave the block its 3%.

Scan
----

Scan uses ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6 are on ``clk``
and chain 7 is on ``axi_clk``, and the chains are balanced within each clock. Shift runs at
100 MHz on both clocks. While ``scan_en`` is high every clock gate in the block is open. The
scan flops have an inverting output, so a chain's polarity depends on its length. Chains 0 to
5 hold 1,540 flops each and chain 6 holds 1,539, so chain 6 inverts and the others do not.
Chain 7 holds 2,712 flops, both configuration sets among them, and sets the shift length of
2,712 cycles. ``flow/scan_stitch.tcl`` writes the order of every chain into
``scan_chains.txt`` beside the final netlist. The four reset
synchronizer flops are not on any chain, and ``rst_n`` and ``axi_rst_n`` should be held high
during shift and capture.

Power
-----

The three power figures are taken from the routed database, with its extracted parasitics, at
the typical corner (TT, 0.7 V, 25 C) with the activity of three testbench runs: full load
(``test=workload``), one block in four 384-cycle slots (``test=quarter``), and idle with both
clocks running (``test=idle``). ``make power`` prints them. The figures below are those of the
closing run.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Macros
     - Total
   * - Full
     - 87.3 mW
     - 32.8 mW
     - 120.1 mW
   * - One block in four slots
     - 20.6 mW
     - 8.7 mW
     - 29.4 mW
   * - Idle, clocks running
     - 0.74 mW
     - 0.90 mW
     - 1.64 mW

In release 1.1 the three figures are unchanged to within 0.01 mW (run record r10). With a
beat held on the residual port while ``resid_ready`` is low and the block has drained
(``test=held``), the standard cells take 0.48 mW and the block 1.38 mW in all. Release 1.0
took 0.87 mW and 7.5 mW in the same case, since the queue's clock and its two SRAMs kept
running (run record r10, reason run).

The specification limits standard-cell power at idle to 15% of full load and at one-in-four
load to 40%; the block takes 0.8% and 23.6%. The macros' figures come from the kit's typical
views, whose clock energy and leakage are placeholders, so they are estimates. They are also
well above the 13.5 mW that the IR-drop budget assumes for the seven macros, so the measured
drop may be low for the real memories. The memories have no sequential model in the power
analysis, so the 1,092 nets between their read data and the next registers carry no activity
and their switching is missing from both columns.

Macros
------

The two SRAMs (``fakeram_256x128``) and five register files (``fakeregfile_64x64``) come
with a typical timing view only. The block times their paths at SS and FF from that view
with a 10% derate, so every figure that involves a macro path, the macro clock pins' share
of the insertion delay and the macros' power are estimates. The GDS holds the macros as
empty cells, which the chip's merge must fill from the kit.

Spare cells
-----------

Release 1.1 has 51 spare groups for metal-only changes, one in every tile of 25.8 um by
23.9 um of the core but three tiles that the queue SRAMs cover. Each group holds twelve RVT
cells: ``INVx1``, ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
``BUFx2``, the scan flop ``SDFHx1``, the clock gate ``ICGx1`` and the group's own ``TIEHIx1``
and ``TIELOx1``. The inputs of the NAND and AOI cells are tied high and all others low, the
flop's and the clock gate's clock, scan enable and scan input among them, and every output is
open. The cells are fixed, named ``spare_CC_RR_KIND`` after their tile's column and row, and
are on no clock tree or scan chain. ``txs_spare_cells.txt`` lists them.

A metal-only change removes the tie wiring from the inputs that it uses and wires them and the
output to the logic on M2 to M7, reaching the cells' pins on M1. The base layers stay as they
are, so only metal and via masks are made again. A spare flop used in
such a change has no place on the clock tree: its clock must be taken from a nearby leaf net
of the tree, and its skew and hold checked at FF, and it is on no scan chain. The groups sit
in sites that were filled with filler and decap cells, so each group took about 6 um of a row
from the decap.

Known weaknesses
----------------

- Clock insertion at SS has little margin: 331 ps at the latest register and 336 ps at the
  latest macro clock pin against 350 ps, measured without an on-chip variation derate.
- The hold margin at FF is 9.0 ps with the specification's port driver. With an ideal input
  edge, as the Liberty models are timed, it is 4.9 ps at the residual port and 0.3 ps at the
  scan inputs, so a chip that drives these ports with sharper edges than a
  ``BUFx4_ASAP7_75t_L`` through a short wire must check their hold with the FF model.
- The ECO cone that gates the queue's unit clock sits across about 40 um near the queue's
  registers, in sites that filler left free, so the enable path into the unit gate keeps
  +54.4 ps of setup slack at SS against +112.4 ps in release 1.0.
- The power figures propagate the activity of registers and gates through the logic without
  glitches, so the full-load figure is an estimate; the ratios are what the specification
  limits.
- The scan chains were flushed in a simulation without delays, which checks each chain's
  length, continuity, inversion, clocking and scan enable but not the order of the flops.

Release 1.2.1: the 1.2 GHz speed grade
--------------------------------------

Release 1.2.1 (``txs_1200``) is a faster grade of release 1.1 for the transcoder's faster part,
with the quantizer's squared error in 31 bits: ``clk`` at 833 ps (1.2005 GHz) and ``axi_clk`` at
1666 ps, divided by two outside the block with rising edges aligned, and scan shift at 10 ns. Its
ports, registers and the interface specification's behaviour are those of release 1.1, and its
abstract is release 1.0's: the same outline (236.412 um by 147.960 um), every signal pin at the
same layer, shape and place and in the same order, the supply pins on M9 as in release 1.0. It
drops into the slot that the chip's floorplan gives release 1.0 or 1.1, and replaces release 1.2
there. Its cells, clock tree and wiring are a new layout. It misses its energy budget at full load
by 1.2% (see Power below).

How it differs from release 1.1 at the chip:

- Port budgets keep their share of the period: 375 ps outside on the residual port, 333 ps on
  the result port and 751 ps each way on AXI4-Lite, and the reset inputs' bound is 833 ps; the
  chip must meet these in place of release 1.1's 424, 377, 850 and 943 ps.
- The grade's views (the same set as release 1.1's, from the grade's routed database) replace
  release 1.1's; the LEF is release 1.0's abstract in pins and outline, with the grade's
  obstructions.
- The spare groups are those of release 1.1 in number, cells and tiles (51 groups of 12 RVT
  cells), in places of the grade's own placement, listed in ``txs_spare_cells.txt``.
- 0.3% of the cells are SLVT and a quarter LVT; see Power below for what that costs.

Port timing of the grade at SS and FF, timed without a port driver as its Liberty views are
(run record r28):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``resid_*``
     - 43.5
     - 2.0
   * - ``result_*``
     - 23.3
     - 26.9
   * - ``s_axi_*``
     - 61.5
     - 17.5
   * - ``scan_*``
     - 114.0
     - 13.9

The views were read back against the routed layout as for release 1.1: every judged port within
5 ps of the routed layout's own timing, but nine differences on the AXI read path (up to 19.9 ps
on ``s_axi_araddr[7]``'s hold at SS), each with the view on the pessimistic side; the one on
``s_axi_araddr[5]``'s hold was traced on release 1.2's layout to the router's timer on an AO221
cell, and the others stand on the ports and in the sense traced on releases 1.3 and 1.4.1. The residual inputs' hold at FF is the
tightest port figure, 2.0 ps with an ideal input edge: a source that drives them with sharper
edges than a ``BUFx4_ASAP7_75t_L`` through a short wire must check their hold with the FF model.

Clocks. The grade's trees are built like release 1.0's, of LVT buffers and clock gates, to the
same targets: insertion at most 350 ps and skew at most 80 ps at every corner. Each macro's clock
buffer is hung after the taps and gates are balanced, on the earliest net of its unit gate's tree
whose driver lies within 40 um. At SS the mean insertion of ``clk``'s registers is 313.0 ps, the
latest register is clocked at 329.3 ps and the latest macro clock pin at 324.9 ps (an estimate
from the macros' typical views); ``axi_clk``'s registers reach 331.6 ps. The sign-off command's
mean latency is 311.8 ps and its skew 35.5 ps.

Power. At 833 ps the block draws more per second: standard cells at full load 105.01 mW at TT
(release 1.1: 87.34 mW at 943 ps, 98.9 mW scaled to 833 ps), quarter load 24.52 mW and idle
0.76 mW, so idle is 0.7% and quarter load 23.3% of full load. The grade's energy budget is 103.8 mW
at full load (release 1.1's figure scaled to 833 ps, plus 5%), which release 1.2.1 misses by
1.21 mW; the chip's power plan should take 105.01 mW. The sign-off command, which simulates the
final netlist over the workload run's full-load window, finds 87.06 mW, and at that power
the static drop is 2.88% on ``VDD`` and 2.72% on ``VSS``, within the 3% limit with 0.12% to spare over release 1.0's supply network.

Release 1.2.1's figures come from run record r28; the targets and their results are in the
README.

Release 1.3.1: the low-power revision of the 1.06 GHz part
----------------------------------------------------------

Release 1.3.1 (``txs_lp``) replaces releases 1.0, 1.1 and 1.3 in the transcoder's 1.06 GHz
part: ``clk`` at 943 ps and ``axi_clk`` at 1886 ps, divided by two outside the block with rising
edges aligned, and scan shift at 10 ns, with release 1.1's ports, registers and interface
behaviour and release 1.0's abstract (outline, every signal pin at the same layer, shape and place
and in the same order, the supply pins on M9). Its cells, clock tree and wiring are a new layout.

Inside the block each memory clock port has a clock gate of its own, whose enable is the signal
that the port samples, so that a memory is clocked only in the cycles in which it reads or
writes. Nothing changes at the ports: the read data of every memory holds between reads. The
quantizer carries the squared error in 31 bits, so a coefficient of exactly -32768 under a step of
0 adds its 2^30 to the distortion, as the interface specification states.

How it differs from release 1.1 at the chip:

- The port budgets, the reset bound, the clock targets and the supply network are release
  1.0's and 1.1's.
- The views (the same set as release 1.1's, from its routed database) replace release 1.1's; the
  LEF is release 1.0's abstract in pins and outline, with the revision's obstructions.
- The spare groups are those of release 1.1 in number, cells and tiles (51 groups of 12 RVT
  cells), in places of the revision's own placement, listed in ``txs_spare_cells.txt``.
- Power is lower, mostly in the memories; see Power below. The cells are RVT and LVT, as in
  release 1.1, with a larger share of RVT.

Port timing of the revision at SS and FF, timed without a port driver as its Liberty views are
(run record r28):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``resid_*``
     - 43.4
     - 3.5
   * - ``result_*``
     - 57.5
     - 25.3
   * - ``s_axi_*``
     - 205.1
     - 13.2
   * - ``scan_*``
     - 86.9
     - -3.2 (``scan_in``; see below)

The views were read back against the routed layout as for release 1.1: every judged port within
5 ps of the routed layout's own timing, but nine differences on the AXI read-address path (up to
18.8 ps on ``s_axi_araddr[7]``'s hold at SS), each with the view on the pessimistic side, on the
ports and in the sense that were traced on release 1.3's layout to the router's timer on AO and
OA cells. With an ideal input edge, as the views are timed, the scan inputs miss hold at FF by
3.2 ps and the residual inputs keep 3.5 ps; with the specification's ``BUFx4_ASAP7_75t_L`` port
driver the layout meets hold everywhere (+9.8 ps at worst). A tester or chip that drives
``scan_in`` with sharper edges than that driver through a short wire must add hold delay on its
side, and one that drives the residual port so must check its hold with the FF model.

Clocks. The trees are built like release 1.1's, of LVT buffers and clock gates, to the same
targets. Each memory gate stands where release 1.1 had a macro clock buffer, on its unit gate's
tree, with no buffer behind it, and each unit gate with memory gates below it stays at the tap
nearest their macros' clock pins. At SS the mean insertion of ``clk``'s registers is 320.6 ps,
the latest register is clocked at 341.2 ps and the latest macro clock pin at 313.6 ps (an
estimate from the macros' typical views); ``axi_clk``'s registers lie at 302.4 to 337.8 ps. The
sign-off command's mean latency is 320.1 ps and its skew 46.3 ps. The memory gates' enables meet
setup at SS against the gates' own clock pins with 29.8 ps (the first SRAM's select) to 601.7 ps
to spare, and the queue's unit gate with 38.9 ps.

Power. At TT with the bench's activity, memory outputs included, the block draws 100.60 mW at full
load, 24.08 mW at quarter load and 1.635 mW at idle, against 120.19, 29.37 and 1.642 mW for
release 1.1 measured the same way; the standard cells take 84.04, 19.82 and 0.73 mW. The sign-off
command, which simulates the final netlist over the workload run's full-load window, finds 61.14
mW, and at that power the static drop is 1.71% on ``VDD`` and 1.61% on ``VSS`` over release 1.0's
supply network. The macro part of the saving rests on the kit's memory views, which charge every
clock edge the same energy whether or not the memory is enabled. A compiled memory charges a
deselected edge far less, so on a chip with compiled memories most of that saving would already
be there without the gates.

Release 1.3.1's figures come from run record r28; the targets and their results are in the
README.

Release 1.4.1: the compact derivative of the low-power part
-----------------------------------------------------------

Release 1.4.1 (``txs_dense``) is release 1.3.1 in a smaller slot: the same ports, registers,
interface behaviour, memory clock gates and power measures, with ``clk`` at 943 ps,
``axi_clk`` at 1886 ps and scan shift at 10 ns, in a die of 213.138 x 133.380 um (28,428 um2)
against release 1.0's 236.412 x 147.960 um (34,980 um2). Its cells, clock tree and wiring are a
new layout, and every port keeps its edge, layer, pin shape and place in the order along its
edge, so the chip's wiring to the block keeps its order while the pins move with the shorter
edges.

Release 1.4.1 replaces release 1.4, the first layout of this slot. Its pins and outline are
release 1.4's, and its views the same set, from a new layout.

How it differs from release 1.3.1 at the chip:

- The slot is 19% smaller, 1.6:1 as before, with the supply pins on M9 over the new core.
- The pins move as the table below gives; the port list and the order of the pins along each
  edge are release 1.0's, which the sign-off command's ``frozen`` check holds.
- The port budgets, the reset bound, the clock targets and the supply network are release 1.0's.
- The spare groups are release 1.1's cells, one group per 25 x 25 um tile of standard-cell area,
  37 groups in this outline (444 cells), listed in ``txs_spare_cells.txt``.
- The views are the same set as release 1.3.1's, from the derivative's routed database. The
  shift mode's constraints leave ``scan_en`` free, as in every release's handed-off
  ``txs_shift.sdc`` now, and give it half the 10 ns period outside the block.

.. list-table:: Pins of release 1.4.1 (um along each edge from the die's southwest corner)
   :header-rows: 1

   * - Ports
     - Edge, layers
     - Release 1.4.1
     - Release 1.0 to 1.3
   * - ``resid_*`` (131)
     - west, M4 and M6
     - 43.260 to 132.204
     - 57.852 to 146.796
   * - ``result_*`` (98)
     - east, M4 and M6
     - 37.548 to 122.000
     - 52.140 to 136.592
   * - ``rst_n``, ``clk``, ``axi_rst_n``, ``axi_clk``
     - south, M5
     - 7.260, 8.076, 8.892, 9.708
     - the same
   * - ``s_axi_*`` (106)
     - south, M5
     - 11.196 to 168.588
     - 11.340 to 186.780
   * - ``scan_*`` (17)
     - south, M5
     - 10.476 to 208.140
     - 10.524 to 230.844

The west and east pins keep their distance from the north edge (14.580 um lower than in release
1.0, the die being that much shorter), and the south pins beyond the clock corner spread over the
shorter edge in proportion (0.8972 of their distance from the corner); each pin sits on a track of
its layer. ``txs.lef`` gives every pin's shape and place.

Port timing of the derivative at SS and FF, timed without a port driver as its Liberty views are
(the derivative's routed layout):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``resid_*``
     - 43.4
     - 0.8
   * - ``result_*``
     - 34.0
     - 29.4
   * - ``s_axi_*``
     - 222.3
     - 16.7
   * - ``scan_in*``, ``scan_out*``
     - 103.8
     - 20.8

The residual inputs' hold at FF is thin with an ideal input edge (0.8 ps at ``resid_data[10]``,
1.1 ps at ``resid_data[1]``); with the specification's BUFx4 port driver the layout keeps at
least 5.6 ps, so a source that drives these inputs faster than that should add hold delay on its
side. The views were read
back against the routed layout: every judged port within 5 ps of the routed layout's own timing,
but two differences on the AXI read path (``s_axi_araddr[7]`` hold, 22.5 ps at SS and 13.7 ps at
FF), where the view follows the router's timer on OA331x1 and AO332x1 cells; each is on the
pessimistic side. ``scan_en`` has no arc in the views, which are of the functional mode.

Clocks. The trees are built as in release 1.3.1, of LVT buffers and clock gates, to the same
targets, with the trunk and the two-level H-tree scaled to the smaller core; a unit gate with
memory clock gates below it stays at the tap whose farthest memory clock pin is nearest. At SS
the mean insertion of ``clk``'s registers is 301.7 ps, the latest register is clocked at 319.1
ps and the latest macro clock pin at 307.2 ps (an estimate from the macros' typical views);
``axi_clk``'s registers lie at 285.0 to 322.8 ps. The sign-off command's mean latency is 297.7
ps and its skew 44.3 ps. The memory gates' enables meet setup at SS against the gates' own clock
pins with 41.1 ps (the second SRAM's select) to 640.4 ps to spare.

Power. At TT with the bench's activity, memory outputs included, the project's power runs give
101.08 mW at full load, 24.09 mW at quarter load and 1.478 mW at idle, against 101.86, 24.41
and 1.60 mW for release 1.3 (withdrawn, built as the reference) measured the same way; the standard cells take 84.50, 19.82
and 0.58 mW. These runs propagate the registers' and memories' activity through the logic,
which counts more toggles in the arithmetic than occur. The sign-off command simulates the
final netlist over the same full-load window and finds 60.46 mW, 30.39 mW in the standard
cells and 30.07 mW in the macros (their Liberty power and the 13.5 mW that the drop limit
assumes); neither counts glitches. At that power the static drop is 1.83% on ``VDD`` and 1.63%
on ``VSS``, at the transpose register files in the middle of the die, over release 1.0's supply
network. Hold repair on the residual inputs uses the kit's delay cells, which toggle with the
residual data while ``resid_valid`` is low, so an idle source that holds its data lines still
draws less than these idle figures. As for release 1.3.1, the macro figures rest on the kit's
memory views.

Release 1.4.1's figures come from run record r26 (``make signoff`` from a fresh clone); the
targets and their results are in the README.
