TXS design plan
===============

TXS searches the transform partition of inter blocks for one encoder pipe. Each 16x16 block
of residuals is transformed at 16x16, 8x8 and 4x4 with every kernel that the search allows,
each transform block is priced as distortion plus lambda times rate, and the cheapest tree
is returned with the kernel of every leaf and the total cost. The unit is a flat ASAP7 macro
clocked at 943 ps at the slow corner, with two SRAMs and five register files. Its ports,
registers and exact arithmetic are given in the TXS interface specification. This plan
describes how the unit is built to meet them.

Data flow
---------

A block flows west to east through the units below. Every unit is pipelined for the core
clock, and no signal stalls the datapath once a block has been admitted.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Unit
     - Module
     - Work
   * - Queue
     - ``txs_queue``
     - Holds 16 received blocks in two SRAMs
   * - Sequencer
     - ``txs_sequencer``
     - Admits a block and orders its passes
   * - Row transform
     - ``txs_row_transform``
     - Horizontal DCT and ADST at 16, 8 and 4 points
   * - Transpose
     - ``txs_transpose``
     - Two buffers of row results in four register files
   * - Column transform
     - ``txs_column_transform``
     - Vertical DCT and ADST, eight coefficients a cycle
   * - Quantizer
     - ``txs_quantizer``
     - Levels and squared error, one lane per coefficient
   * - Rate estimator
     - ``txs_rate``
     - Level, end-of-block and all-zero costs
   * - Combiner
     - ``txs_combiner``
     - Node costs, best kernels and split decisions
   * - Result
     - ``txs_result``
     - Two-entry result buffer and output register
   * - Registers
     - ``txs_axil``, ``txs_registers``, ``txs_status``
     - AXI4-Lite slave, two configuration sets, status

The sequencer, both transforms and the transpose sit in ``txs_transform_engine``, and the
quantizer, rate estimator and combiner in ``txs_cost_engine``. Memory macros, clock gates
and reset synchronizers are used only through their wrappers (``txs_sram_256x128``,
``txs_rf_64x64``, ``txs_clock_gate``, ``txs_reset_sync``).

Queue. The input register takes a beat only when ``resid_valid`` is high. Beats then wait in
a two-beat buffer and are written into the queue, block b going to SRAM b mod 2 at 32 words
a block. Reads for the search have priority. A write therefore waits for a cycle in which
its SRAM is not read, and ``resid_ready`` falls while the buffer is full. Each queued block
keeps its number, its framing flag and the configuration set that ``CTRL.SET`` selected at
its first beat.

Sequencer. The sequencer admits the head block only when the result buffer has an entry free
for it and the column transform owes at most 47 beats to earlier blocks (see Schedule). It
then reads the block from the queue six times, in one row pass of 32 words for each size and
row type. The passes take the DCT rows and then the ADST rows of the 16x16 block, of the
four 8x8 quadrants together and of the sixteen 4x4 blocks together. The rows of one size
form a region and fill one transpose buffer, the two buffers alternating from region to
region. The column passes of a region run first the kernels that take DCT rows (``DCT_DCT``,
``ADST_DCT``) and then those that take ADST rows (``DCT_ADST``, ``ADST_ADST``), node by node
in raster order. At 16x16 only ``DCT_DCT`` and ``ADST_ADST`` are run. A row pass into half a
buffer waits until every column beat of that half's old contents has been issued.

Row transform. Row passes read the queue directly, one 128-bit word a cycle. A word is half
a row of the 16x16 block, one row of a quadrant, or one row of two neighbouring 4x4 blocks.
A pass applies one horizontal type to the whole region, which is why a region needs two
passes. At 8x8 and 4x4 each row result serves two kernels: DCT rows feed ``DCT_DCT`` and
``ADST_DCT``, and ADST rows feed ``DCT_ADST`` and ``ADST_ADST``. The networks follow the
reference encoder's butterfly stages and saturate every stage output to 16 bits, as the
interface specification requires. Networks that never run in the same cycle use the same
logic. The 8-point DCT is the even half of the 16-point DCT, the 4-point DCT is the even
half of the 8-point DCT, and two products by cospi32 are formed as one product of their sum,
which gives the same bits. A 16-point row takes two cycles and leaves as two words of eight
values, an 8-point row takes one cycle, and two 4-point networks take two 4x4 rows a cycle.

Transpose. Row results go into one of two buffers. A buffer holds the DCT rows and the ADST
rows of one region. The row transform fills one buffer while the column transform reads the
other. The bank mapping is given under Memories.

Column transform. The column transform takes one beat of eight values a cycle from the
transpose (eight rows of one column, or at 4x4 four rows of two columns) and applies the
vertical type of the current kernel, giving eight coefficients a cycle. It uses the same
network organization as the row transform. Every coefficient beat carries its size, kernel,
node, positions, block number, configuration set and the saturation flag of its transform
block (``txs_coef_info_t``).

This organization is for ``LANES`` = 8. A wider ``LANES`` would need wider networks, and is
designed only if the first synthesis shows it is needed.

Quantizer. Each of the eight lanes picks the DC or AC step of the block's configuration set,
multiplies the magnitude by the stored reciprocal floor(2^32 / step), corrects the product
to the exact quotient, and applies the dead zone and rounding of the interface
specification. It also forms the dequantized magnitude and the squared error. The
reciprocals are computed by a serial divider in the register block when a step is written,
so the quantizer needs no divider of its own.

Rate estimator. Each lane looks up its level's cost and the coefficient's index in the
zig-zag scan of its size, and the estimator keeps the running end of block with the sum of
level costs up to it. At the end of a transform block it adds ``NONZERO``, the end-of-block
class cost and its extra bits, or takes ``ZERO`` when every level is zero.

Combiner. The combiner forms J = D + F(R) in 40-bit saturating arithmetic, or the 40-bit
maximum for a saturated transform block. It keeps the best kernel of each node, ties going
to the lower kernel code. At 8x8 and 16x16 it compares the parent, including its no-split
flag cost, with the sum of its four children, including the split flag cost, and keeps the
parent on a tie. Node costs and kernels are kept in a 64x64 register file, 21 nodes for each
of two blocks in flight.

Result. The finished word enters a two-entry buffer and leaves through the 96-bit output
register. The two entries are the sequencer's credits. A held result port stops admission,
the queue fills and ``resid_ready`` falls, but no stage is ever stalled.

Registers. The AXI4-Lite slave and the register block run on ``axi_clk``. They hold
``CTRL``, the divider and the two configuration sets. A set is 1,136 bits: two 15-bit steps,
two 31-bit reciprocals, the 24-bit lambda and 85 cost entries of 12 bits. Sticky status bits
and counters are kept in the core domain (``txs_status``, ``txs_result``) and read by the
AXI side as levels.

Schedule
--------

The work of one block, counted at the transforms at eight values a cycle, is:

.. list-table::
   :header-rows: 1

   * - Size
     - Transform blocks x kernels
     - Coefficients
     - Column cycles
     - Row cycles
   * - 16x16
     - 1 x 2
     - 512
     - 64
     - 64
   * - 8x8
     - 4 x 4
     - 1,024
     - 128
     - 64
   * - 4x4
     - 16 x 4
     - 1,024
     - 128
     - 64
   * - Total
     - 82
     - 2,560
     - 320
     - 192

Row cycles count two passes of 256 values at each size. The row transform works 192 cycles a
block and the column transform 320, and the column transform sets the rate. The quantizer,
rate estimator and combiner take one coefficient beat a cycle from it and never fall behind.

The sequencer counts the column beats that admitted blocks still owe. A new block is
admitted, and read for the first time, when at most 47 beats are owed (``ADMIT_BACKLOG``).
Its first row pass of 32 reads, the queue's read latency and the 12-cycle row pipeline take
about the same 47 cycles, so its first column beat follows the previous block's last one
without a gap. The block is never read earlier than this, because latency counts from the
first read and an early read only makes the block wait. For comparison, the half buffer for
the next block's 16x16 DCT rows is free 192 beats before the previous block ends. Reading
the next block then would add 145 cycles of waiting and break the latency limit.

Interval. At full load the column transform runs without a gap, so first reads follow each
other every 320 cycles, plus any cycles in which a column pass waits for its rows. The
specification's limit is 384 cycles, which leaves 64 cycles of margin.

Latency. From its first read a block waits 47 cycles for its first column beat, then takes
320 column beats, 3 cycles of transpose read and about 10 cycles of column network. From the
last column output to ``result_valid`` the quantizer, rate estimator, combiner and result
register are budgeted 24 cycles. This gives about 47 + 320 + 13 + 24 = 404 cycles against
the specification's 512, and the 108 cycles left cover waits for rows and a longer tail.

The testbench reports both figures as ``block_interval_cycles`` (the largest gap between the
first reads of consecutive blocks while the queue holds a block, from the full-load run) and
``result_latency_cycles`` (the largest count from a block's first read to its
``result_valid``, in every run that holds ``result_ready`` high).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Organization
   * - Residual queue
     - ``fakeram_256x128``, single port
     - 2
     - 16.72 x 84.0
     - 16 blocks of 32 words of 128 bits
   * - Transpose
     - ``fakeregfile_64x64``, one read and one write port
     - 4
     - 8.36 x 28.0
     - 2 buffers x 2 row types x 256 values of 16 bits
   * - Node costs
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - 21 nodes x 2 blocks in flight

The macros take 2 x 16.72 x 84.0 + 5 x 8.36 x 28.0 = 3,980 um2. Both kinds have their signal
pins on the west edge (M4) and block M1 to M4 over their whole area. Their Liberty views
give a clock-to-output of 218 ps and a setup and hold of 50 ps at the typical corner only.
Timing therefore applies a 10% derate at both corners, which makes the clock-to-output
240 ps. Every figure that rests on these views is an estimate. Read data is registered in
the first flop stage beside the macro. The register file's two clock pins (read and write)
are both on ``clk``.

Transpose mapping. A row-type buffer of 256 values is cut into 2x2 sub-tiles, and sub-tile
(R, C) is one 64-bit word in bank (R + C) mod 4. A bank thus holds 16 words per row type and
buffer, 64 words in all. A row write of eight values covers four sub-tiles in four different
banks, two values in each, and uses the bit write mask to leave the other row of each
sub-tile untouched. At 16x16 and 8x8 a column read of eight rows also covers four banks and
returns columns c and c xor 1 together, so the second column of a pair needs no read of its
own. At 4x4 one read of two banks gives four rows of two columns, a whole beat. A bank can
read one row type while the other row type is written at another address. A bank never reads
and writes the same address in one cycle, and the testbench asserts this. The kit's LEF and
Liberty of the register file carry the 64-bit write mask, but its simulation model does not.
The project uses its own model with the mask.

Clocks, resets and modes
------------------------

``clk`` has a period of 943 ps at the slow corner (0.63 V, 100 C), and hold is also checked
at the fast corner. ``axi_clk`` has a period of 1,886 ps. It is divided from ``clk`` by two
outside the block and its rising edges are aligned with those of ``clk``. The two clocks are
synchronous, so every path between them is timed as a single-cycle path and no synchronizer
is used. Such a path has one ``clk`` period, because an ``axi_clk`` edge follows every
second ``clk`` edge. A signal that lasts one ``clk`` cycle can fall between two ``axi_clk``
edges. To avoid missing it, no one-cycle pulse crosses in either direction. Commands from
the AXI side are register bits or toggles that the core compares with its own copy, and
status goes the other way as levels.

Each reset enters through its own ``txs_reset_sync``: ``rst_n`` on ``clk`` and ``axi_rst_n``
on ``axi_clk``. Both flops are plain registers, so the synchronizer output falls two edges
after the reset input falls and rises two edges after it is released, and changes only at a
clock edge. Every other register resets synchronously from it. The
core logic is reset by either synchronizer, because an AXI reset clears the configuration
that queued blocks would otherwise use. What each reset does alone is given in the interface
specification, section Clocks and resets.

``resid_ready``, ``result_valid`` and the ``result_ready`` seen by the result buffer are
ANDed with both synchronizer outputs, and every AXI ready and valid output with the AXI one.
The logic behind these outputs and the clock-gate enables take their reset from the same
synchronizer outputs, so ports and logic enter reset at the same edge, no handshake completes
in a cycle in which the logic behind it is in reset, and a neighbour that stays out of reset
sees each output fall only from a clock edge. An earlier version asserted the synchronizers
asynchronously; the outputs then fell at any instant, inside the setup window of a running
neighbour's flops, on a path that timing analysis has no launch edge for.

The unit has two modes. In the functional mode ``func`` the clocks run as above. In the scan
shift mode ``shift`` both clocks run at 10 ns (100 MHz) and ``scan_en`` is high, though its
constraints leave the port free so that the clock reaches every gated register. Scan uses
the kit's SDFH flops. Their output is QN, and the chains invert at each stage. They have no
asynchronous reset, which is one more reason for synchronous resets. There are eight chains:
seven on ``clk`` and one on ``axi_clk``, balanced within each domain and stitched after
placement. ``scan_en`` drives the test enable of every clock gate. The four synchronizer
flops stay off the chains. The ``axi_clk`` chain holds both configuration sets (2 x 1,136
flops) and is expected to be the longest chain. It sets the shift length.

Power
-----

Motion search often leaves the unit idle or lightly loaded, and the pipe's power budget
counts on it costing little then. Every clock that has no work is stopped, with gating at
two levels.

* Each unit has a unit gate (``txs_clock_gate``), which in the layout drives the clock tree
  taps of the unit's registers, through a copy of the gate at each tap. Its enable is high
  while the unit holds a block. The transform engine's enable is registered one cycle ahead.
  The others are formed from the unit's own state and, for the queue and the AXI slave, from
  the port valids, so they are gating paths of their own (the worst, from ``resid_valid`` to
  the queue's gate copies, has 112 ps of slack at SS in run r7). For the register block the
  enable is high while an AXI transfer or the divider runs.
* Below it every register group has its own group gate. A group is a pipeline stage of one
  network, a quantizer stage of one lane, one configuration set or one AXI register. The
  group enable comes straight from a flop, usually the previous stage's valid.
* Every enable includes its domain's reset, so gated registers see their reset.
* Operand registers of a network or lane that is not running are gated and keep their value.
  Its multipliers then see held operands, with no isolation logic on the critical paths.
* The residual input register is gated by ``resid_valid``.

Only the synchronizers, the unit-gate enable logic and the sequencer's admission state run
on the free clock, a few tens of flops out of about 13,000. The valid bits and counters that
drive group enables sit behind their unit gate. The specification's 92% allows about 1,040
flops outside every gate.

The following estimate uses per-cycle energies at the typical corner (0.7 V), made before
the layout existed. At idle only the clock trunk, the H-tree, the unit gates
and about 20 flops toggle, about 650 fJ a cycle. At full load the unit takes 13,000 to
16,000 fJ a cycle. Idle is at most 650 / 13,000 = 5% of full load, against the
specification's 15%. At one block per four 384-cycle slots the block rate is at most a
quarter of the full-load rate, since full load starts a block at least every 384 cycles.
With the energy per block unchanged, the quarter-load ratio is at most 5% + 95% / 4 = 29%,
against the specification's 40%. The measured figures come from the routed database with the
activity of the bench runs ``test=workload``, ``test=quarter`` and ``test=idle``.

On the routed layout of run r7, ``make power`` gives 87.3 mW of standard-cell power at full
load, 20.6 mW at quarter load and 0.74 mW at idle, at the typical corner. Idle is 0.8% of full
load and quarter load 23.6%. Quarter load comes out below the estimate because a full-load
block keeps both transforms and all eight lanes busy, while at quarter load nothing but the
queue runs between blocks. Idle rose from 0.55 mW in run r4 because the copies of the unit
gates at the clock taps and the trunk buffers all see the free clock. 99.9% of the 13,495 flops
sit behind a gate. The full-load figure propagates activity from the registers and gates
through the logic, without glitches, so it is an estimate; the sign-off command's own workload
run, on the final netlist, gives 70.7 mW of total power over its window. With the macros'
typical views the seven memories add 32.8 mW at full load, 8.7 mW at quarter load and 0.90 mW
at idle (run r9), far more than the 13.5 mW that the IR-drop budget assumes for them. The
interface specification, section Clock gating at idle, gives the cycle after draining from
which each unit's gates are closed, and ``make gating`` checks it.

Floorplan
---------

The outline is a 1.6:1 rectangle with its long side east-west. Its area is fixed at RTL
freeze as the frozen netlist's cell area plus the 3,980 um2 of macros, divided by the
starting utilization of 54%. Before any synthesis the estimates gave a core of about
184 x 115 um (7,500 um2 of cells after scan) to 220 x 138 um (12,400 um2).

The RTL was frozen at commit 0343173, and the outline was derived from that
commit's synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells after synthesis, 13,495 of them registers
     - 95,813
   * - Cell area, each flop counted as its scan flop
     - 13,993 um2
   * - Macro area, 2 x 16.72 x 84.0 + 5 x 8.36 x 28.0
     - 3,979 um2
   * - Core area at 54%, (13,993 + 3,979) / 0.54
     - 33,283 um2
   * - Core, rounded up to whole sites and rows
     - 232.092 x 143.640 um
   * - Die, with a 2.16 um margin on each side
     - 236.412 x 147.960 um, 1.598:1
   * - Starting utilization of the core
     - 53.9%

The die is 2.16 um larger than the core on each side. Solving
(1.6 h - 4.32)(h - 4.32) = 33,283 um2 for the die height h gives h = 147.74 um and a core of
232.07 x 143.42 um. The height is rounded up to 532 rows of 0.27 um and the width to 4,298
sites of 0.054 um, so the die is 1.598:1. The outline script ``flow/floorplan_size.tcl`` prints this derivation, and
``flow/config.mk`` holds the result as ``TXS_CORE_WIDTH`` and ``TXS_CORE_HEIGHT``, so the
outline no longer follows the netlist.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - 4
     - South, at the west corner
   * - ``resid_valid``, ``resid_ready``, ``resid_data``, ``resid_last``
     - 131
     - West
   * - ``result_valid``, ``result_ready``, ``result_data``
     - 98
     - East
   * - ``s_axi_*``
     - 106
     - South
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - South
   * - ``VDD``, ``VSS``
     - Straps
     - M9, over the whole block

The macros are placed along the data flow.

* West. The two queue SRAMs stand against the north edge and face each other across a 12 um
  channel that holds the queue logic. The west SRAM is mirrored so that both pin edges face
  the channel and the 128-bit buses stay short. Below them a strip of about 31 um (at a core
  height of 115 um) holds the input registers, the reset synchronizers and the clock entry.
  Residual pins spread along the west edge, and wires from pins beside the west SRAM cross
  it on M5 to M7.
* Centre. The row transform comes next, then the four transpose register files abutted in
  one column. They are mirrored so that their pins face east toward the column transform.
  The read data has about 650 ps to its capture flop, while the write data from the row
  transform has the whole cycle less the macro's setup. The writes are therefore the ones
  that cross over the macros on M5 to M7. The column is 4 x 28.0 = 112 um tall. At the lower
  estimate it spans nearly the whole core height, and the outline must stay at least about
  116 um tall for the halos.
* East. The column transform, quantizer and rate estimator follow, then the combiner with
  the node-cost register file and the result buffer at the east edge, next to the result
  pins.
* South centre. The AXI slave and register block sit near the AXI pins. The configuration
  sets are left to the placer, which puts them near their readers in the quantizer, rate
  estimator and combiner.

Both clocks enter at the southwest corner, where the pipe's clock spine ends. A pre-placed
trunk runs from the clock pins to the core centre on M6 and M7 at double width and spacing,
and a two-level H-tree takes ``clk`` to 16 taps. The unit gates sit at the taps, and the
tree builder does the rest, through the group gates down to the flops. The macros' clock
pins join the register tree after it has been built. ``axi_clk`` has its own trunk beside
that of ``clk`` and is built to the same insertion delay within 20 ps. Most flops and every
macro are far from the clock corner, which is why the trunk is pre-placed on wide upper
metal.

In the layout (run r7) each trunk is a chain of large LVT buffers placed from the southwest
pins and fixed in place, with its nets on M6 and M7 at double width and spacing. The ``clk``
trunk ends at the core centre and feeds a two-level H-tree to 16 taps. The ``axi_clk``
registers end up in the southeast quarter, so its trunk runs to their centre and one H-tree
level takes it to 4 taps. A unit gate's registers are spread over several taps, so the unit
gate is copied once for each tap that it feeds, and every copy takes the same enable and test
enable and sits at its tap (the transform engine's gate feeds 12 taps). A group gate whose
registers lie near several taps is copied in the same way. The clock gates of the tree are
ICGx4 at the taps and ICGx2 below them, both LVT, because the RTL's ICGx1 added about 40 ps of
insertion. The tree builder then works below the taps, and delay buffers ahead of the early
taps and ahead of the ``axi_clk`` trunk bring both clocks to one target. At the slow corner the
latest register is clocked at 331.2 ps (``clk``) and 329.9 ps (``axi_clk``), the latest macro
clock pin at 335.8 ps (an estimate, from the macros' typical-only view), and the two
clocks' mean arrivals differ by 0.3 ps, where the tree builder alone (run r4) had left about
60 ps between them. ``make clock-tree`` measures these figures at SS, TT and FF.

Signals are routed on M1 to M7, and M8 and M9 carry power. Rails on M1 and M2 follow the
rows. Straps on M5 and M6 cover the core and cross the macros, where the M5 straps land on
the macros' M4 supply stripes. A mesh on M8 and M9 carries the current from the block's
supply pins on M9 down through via stacks.

IR drop. The specification allows a static drop of 3% of the supply on each rail, about
19 mV at 0.63 V. Taking each 256x128 macro as 3 mW and each 64x64 macro as 1.5 mW, the
macros draw 2 x 3 + 5 x 1.5 = 13.5 mW. The cells at full load are estimated at 13,000 to
16,000 fJ in 943 ps, 14 to 17 mW. About 30 mW at 0.63 V is about 48 mA. The grid from the
pins to the worst cell can therefore have about 0.4 ohm on each rail. These figures are
estimates. The two queue SRAMs put 6 mW into the northwest corner, and the M8 and M9 mesh is
kept at full density over them.

Budgets
-------

The stage budget is the period less uncertainty, flop overhead and the 5% derate,
943 - 28 - 80 - 47 = 788 ps, about one ``half_btf`` (two 16x13 constant products, their sum
and the rounding) a stage. Port budgets count from the mean clock arrival at the registers,
so the insertion delay cancels. Every port register must be clocked within 5% of the period
(47 ps) of that mean, and port registers sit at the same gate depth as the bulk of the
flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Budget
   * - Stage logic
     - 943 - 28 - 80 - 47
     - 788 ps
   * - Residual port, both directions
     - 943 - 424 - 28
     - 491 ps
   * - Result port, both directions
     - 943 - 377 - 28
     - 538 ps
   * - AXI4-Lite port, both directions
     - 1,886 - 850 - 28
     - 1,008 ps
   * - Macro read to capture flop
     - 943 - 28 - 240 - 25
     - 650 ps (estimate)
   * - Clock insertion
     - sum of the levels below
     - 320 ps, limit 350 ps
   * - Clock skew
     - sum of the levels below
     - 70 ps, limit 80 ps
   * - ``clk`` and ``axi_clk`` trees
     - matched insertion
     - within 20 ps
   * - Gated flops
     - ungated flops are synchronizers and admission state
     - at least 92%
   * - SLVT cells
     - used only where LVT misses timing
     - at most 28% of cells
   * - Static IR drop
     - see Floorplan
     - 3% per rail

The clock tree's insertion delay and skew add up level by level at the slow corner. The
trunk is one path for every flop and adds delay but no skew. The H-tree is symmetric, and
its taps differ only by wire and load mismatch.

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion (ps)
     - Skew (ps)
   * - Clock pin and input buffer
     - 15
     - 0
   * - Trunk to the core centre
     - 90
     - 0
   * - H-tree to 16 taps
     - 65
     - 10
   * - Unit gate
     - 40
     - 10
   * - Tap tree
     - 30
     - 15
   * - Group gate
     - 40
     - 10
   * - Leaf tree
     - 40
     - 25
   * - Total
     - 320
     - 70

Size
----

The specification estimates the block at about 50,000 placed cells. The first synthesis of the
whole RTL at ``LANES`` = 8 (run r1) showed that the search needs about twice that, and the
planned size is corrected to it: about 96,000 cells after synthesis and 107,000 placed. This
is a corrected estimate, not a miss against the specification and not a pass against a
ceiling. The locked size setting is 100,000 cells, twice the specification's estimate, and
the sign-off command holds the synthesized netlist to 1.5 times it.

The cells go where the estimate put them, only more of them. The two transforms take half of
the block, because each takes a beat of any size and kernel every cycle, and at 16 bits the
ASAP7 library's full adders and flops have only inverted outputs, which adds about 4,500
inverters to each transform. A row transform that takes a beat every other cycle would reuse
each multiplier twice and save roughly 8,000 cells, because rows need only 192 of the 384
cycles of a slot. It is the first place to look if the size must come down.

The table gives each unit at the frozen RTL, synthesized with the units kept apart by
``make unit-cells``, macros included. The flow's flat synthesis of the same RTL gives 95,813
cells, which the sign-off command counts as 95,530 with buffers and tie cells set aside, and
the routed block of run r8 has 106,643 placed cells with its clock tree, hold and
repair buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate
     - Cells
     - Flops
   * - Queue (with its two SRAMs)
     - 2,000 with the control below
     - 1,938
     - 787
   * - Sequencer
     -
     - 447
     - 122
   * - Row transform
     - 18,000 to 25,000
     - 23,285
     - 2,204
   * - Transpose (with its four register files)
     -
     - 1,951
     - 572
   * - Column transform
     - 19,000 to 26,000
     - 24,241
     - 2,409
   * - Quantizer, eight lanes
     - 10,000
     - 16,477
     - 1,960
   * - Rate estimator
     - 4,000
     - 7,642
     - 896
   * - Combiner (with the node-cost file)
     - 2,000 with the result
     - 4,349
     - 1,039
   * - Result
     -
     - 672
     - 226
   * - AXI4-Lite slave
     - 6,000 with the registers
     - 254
     - 90
   * - Registers
     -
     - 8,084
     - 2,690
   * - Engine glue, status and reset synchronizers
     -
     - 1,607
     - 608
   * - Total
     - 63,000 to 77,000
     - 90,947
     - 13,603

Release 1.1
-----------

Release 1.1 changes the signed-off 1.0 layout by a functional ECO on its routed database,
so that the tree, placement, pins, grid and wiring that 1.0 closed stay as they were.

The change closes a gap in the clock gating. The queue's unit gate opened on ``resid_valid``
alone, also while ``resid_ready`` was low, so a residual source that offered the next block
while the unit was disabled or full kept the queue's unit clock running, and with it the two
queue SRAMs, although no beat was taken: 7.5 mW against 1.6 mW at idle (run record r10,
reason). The gate now opens on the accept condition, ``resid_valid & resid_ready``. The
``capture`` flops that raise ``beat_valid`` sit on the unit clock, so the gate has to open on
the accepting edge itself, and the input register stays where it is. No register, port or
result changes. The RTL, bench and specification changes are a patch in ``eco/`` that make
applies to copies, since the 1.0 sources must still rebuild the 1.0 database.

The ECO stage rebuilds the 1.0 layout and stops unless its netlist, LEF and SPEF equal release
1.0's. It synthesizes the patched RTL as 1.0 was synthesized and takes from it the enable cone
of the queue's unit gate: the cone is walked back from the gate's enable pin, and every net
whose structure, or whose port, the 1.0 netlist already has ends the walk. That leaves six new
gates, and seven gates of the old cone lose their last load and are swept. The new gates read
thirteen nets of 1.0, several of them in the logic of ``resid_ready``, so each of those nets
feeds the new branch through a buffer placed at its driver, and its own paths keep their
timing (without them the port's setup slack at SS fell by 16.6 ps). The new gates and
the spare groups go into sites freed of filler, with every 1.0 cell locked. Only the changed
nets are routed, in a copy of the layout in which every other net near them is a fixed shape,
and their wiring is spliced back. A place whose pin the router cannot reach past the held
wires is closed and the cell placed again. The stage times both layouts in both modes with the
sign-off command's extraction, and fails when setup or hold comes out more than 2 ps below
1.0's sign-off figures, +22.8 ps and +9.0 ps.

The spare groups serve later metal-only changes: one in every tile of about 25 um by 25 um,
each of two inverters, a NAND2, a NOR2, an AOI22, an OAI22, an XOR2, a buffer, a scan flop, a
clock gate and its own tie-high and tie-low cells, 612 cells in 51 groups, under 1% of the
block. A scan flop or clock gate must not sit under a held M2 wire, since both cells have M2
shapes of their own, so legalization closes such places before the route.

The targets of release 1.1 are those of 1.0 with no margin given back: setup and hold within
2 ps of 1.0's sign-off figures, clock insertion and skew within 2 ps, the three power figures
within 1% or lower, no queue gated clock edge with a beat held after the unit has drained,
and standard-cell power within the idle bound in that case.

Release 1.2: the 1.2 GHz speed grade
------------------------------------

Release 1.2 (``txs_1200``) is a faster grade of the same block for the transcoder's faster
part: release 1.1's function in a new layout closed at 833 ps (``clk``) and 1666 ps
(``axi_clk``), in release 1.0's outline with its pins at the same layers, shapes and places and
in the same order, so that it drops into the same slot. Releases 1.0 and 1.1 stay as they are
and keep rebuilding exactly.

Sources and constraints. The grade's sources are a copy of ``rtl/``, ``tb/``, ``model/`` and the
interface specification with release 1.1's patch applied (``make grade-sources``), with a design
description of their own at the grade's clocks (``grade/txs_1200.json``). The shared timing
constraints take the port delays and the reset bound from the mode file, as they take the
periods; the grade's mode files (``constraints/txs_1200_*.sdc``) set exactly the specification's
figures, and release 1.0's keep its own.

.. list-table:: Budgets of the grade at SS
   :header-rows: 1

   * - Item
     - Release 1.0 at 943 ps
     - Grade at 833 ps
   * - Stage logic (period - 28 ps uncertainty - 80 ps flop - 5% derate)
     - about 790 ps
     - about 683 ps
   * - Residual input and ``resid_ready`` (external delay)
     - 424 ps
     - 375 ps
   * - Result port (external delay)
     - 377 ps
     - 333 ps
   * - AXI4-Lite, each way (external delay on the 2x clock)
     - 850 ps
     - 751 ps
   * - Reset inputs' bound to their first flop
     - 943 ps
     - 833 ps
   * - Clock insertion and skew
     - at most 350 ps and 80 ps
     - at most 350 ps and 80 ps

Layout. The grade's flow configuration (``flow/config_1200.mk``) includes release 1.0's and
changes only what the grade needs, in files of its own, with its own results folder under
``build/grade``: the grade's layout mode file; the floorplan, macro, grid, clock-trunk, H-tree,
scan and routing scripts of 1.0 as they are; no pin placer, but a table of the rebuilt 1.0
layout's pins placed before the cells (``flow/pins_query.tcl``, ``flow/pins_fixed.tcl``); the
scan chains stitched after a first placement, each started at the end nearer its fixed
``scan_in`` pin; and release 1.1's spare groups, one group of 12 cells in each tile of about 25
by 25 um (51 groups), fixed after the taps, on no clock tree or chain.

Threshold voltages, in this order, each judged at placement before routing:

1. Synthesis at 833 ps with RVT and LVT and release 1.0's 60 ps of synthesis margin. A
   synthesis with 30 ps (run record r11) came out 1,100 cells smaller but drew 3.6 mW more at
   full load after routing, as placement then took LVT and SLVT for what synthesis had left.
2. Placement and sizing with RVT and LVT. SLVT views are loaded for the swaps but barred from
   every repair of the flow, the floorplan step's too, which runs before the flow reads its list
   of barred cells.
3. Size recovery after detailed placement: cells with setup slack to spare at SS (50 ps and
   more, in steps from 150 ps down) take the next smaller drive of their family, and go back
   below 10 ps.
4. The SLVT swap on the placed database: the cells of the worst path to each endpoint that
   still misses at SS take their SLVT twin, round by round; each round prints the cells, the
   SLVT share of the logic cells and the standard-cell power at full load at TT from the
   workload run's activity, and the swap stops before 27% of the cells or 103.8 mW.
5. The clock tree's flavour is chosen while it is built: LVT buffers and clock gates, as in
   release 1.0, since RVT would add about a fifth to an insertion that ends within 7 ps of the
   350 ps limit at the latest register (343.4 ps at SS, run record r13); hold repair follows
   the tree.
6. After routing, behind release 1.0's electrical ECO: threshold recovery, LVT cells off the
   clock network with 25 ps or more of setup slack at SS to RVT, in steps from 200 ps down,
   with the same give-back below 10 ps; then the SLVT swap of what still misses, under the
   hold guard at FF with extracted wires; the stage fails if the layout then misses setup or
   hold.

A retiming change of the RTL is due only when the SLVT share or the energy budget runs out with
paths still failing. Neither happened: the placed swap closed the placement with 619 SLVT cells
(0.6%), and the routed layout met setup with 147 SLVT cells left (0.14%), the others having been
resized by the tree and routing repairs. No retiming patch exists.

Power. The grade's budget is energy per block: standard cells at full load at TT with the
grade's clock at most 103.8 mW (release 1.1's 87.34 mW times 943/833, plus 5%). The first
routed layout of the grade drew 104.73 mW, 4.6 mW of it above the clock ratio in the
combinational logic, where the faster netlist holds more LVT cells and larger drives. The size
recovery at placement and the threshold recovery after routing bring it under the budget
(run record r11); idle and quarter load stay within 15% and 40% of full load, and the SLVT
share stays far below 28%.

Release 1.3: the low-power revision of the 1.06 GHz part
--------------------------------------------------------

Release 1.3 (``txs_lp``) takes power out of the 1.06 GHz part: release 1.1's function with a
gate on every memory clock port, in a new layout closed at 943 ps in release 1.0's outline, pin
positions and pin order, so that it drops into the same slot. Releases 1.0, 1.1 and 1.2 stay as
they are and keep rebuilding. The limits are release 1.0's; the power targets below are the
revision's own.

Where the energy goes. The power runs now take the activity of every memory output from the
bench, which the earlier releases' runs left out, and release 1.1's layout measured so is the
baseline: 87.36 mW of standard cells and 32.82 mW of macros at full load, 120.19 mW in all (run
record r16). The kit's memory views charge 1.345 pJ on every edge of every clock pin, enabled or
not, and the twelve memory clock ports draw 31.80 mW of the macros' 32.82 mW. The transpose
banks are clocked in nearly every cycle of the transform engine's clock and read or written in
about half of them, the node-cost file in a quarter, and the SRAMs in half of the queue's clock
cycles, so about 16 mW (13.5% of the block) goes on edges that neither read nor write. In the
standard cells no single item is of that size: the clock tree (7.3 mW) and the register clock
pins (7.7 mW) are already behind the unit and group gates, and the transform networks' logic
(56.6 mW) is the function.

Memory clock gates. ``eco/txs_1_3.patch``, applied after release 1.1's patch to a copy (``make
lp-sources``), puts a clock gate behind the clock-gate wrapper on each of the twelve ports, in the
memory wrappers: the read and the write clock of each register file and the clock of each SRAM.
Each gate's enable is the very signal that its port samples at the same edge, so that an edge
reaches a port exactly in the cycles in which it reads or writes. Nine enables are flop outputs
(the transpose banks' read and write enables and the node-cost write enable); three are formed
within the cycle (each SRAM's select from the sequencer's row start and the write buffer, and the
node-cost read enable with its read-during-write term) and stay so, since a registered copy
would open the gate a cycle late and lose the read. The read data holds between reads in the
memory models and in a compiled memory, so nothing seen at the ports changes.

.. list-table:: Memory clock ports at full load (release 1.1, run record r16)
   :header-rows: 1

   * - Port
     - Power
     - Accesses in cycles clocked
     - Saving by the gate, estimated
   * - Transpose write, 4 ports
     - 11.2 mW
     - 58%
     - 4.6 mW
   * - Transpose read, 4 ports
     - 11.2 mW
     - 49%
     - 5.7 mW
   * - Node-cost file, read and write
     - 5.6 mW
     - 26% and 25%
     - 4.2 mW
   * - SRAMs
     - 3.8 mW
     - 51% of the queue's clock cycles
     - 1.6 mW

Clock tree with the gates. A gate where the macro's clock buffer stood must not be slower than
that buffer (a BUFx16f LVT of about 47 ps at SS), or the macro clock pins pass the 350 ps
insertion and 80 ps skew targets. The tree step takes every gate whose output drives only macro
clock pins off the tree before it is built, swaps it to an ICGx8DC LVT (about 40 ps at SS at one
pin's load), and after the tree hangs it beside its pin on the earliest net of its unit gate's
tree within reach, with no buffer behind it; delay buffers ahead of the gates bring the macro
branches to the registers' insertion target. Hold is repaired after the tree with the gates in
place.

Standard cells, in this order, with release 1.2's scripts and the revision's settings:

1. Synthesis with RVT and LVT and no synthesis margin beyond the layout's 28 ps of uncertainty.
   Placed runs at 60, 30, 0 and -30 ps (run records r15 and r17) put the power at placement 3.6
   mW lower at 0 ps than at 60, because the placement's repair, which sees the wires, sizes only
   the paths that need it; -30 ps gained another 0.7 mW but its layout came out over the idle
   bar.
2. Placement and sizing with RVT and LVT, and size recovery after detailed placement (cells with
   50 ps of setup slack or more at SS, in steps from 150 ps down, take the next smaller drive
   and go back below 10 ps).
3. The clock tree's flavour chosen while it is built: LVT buffers and gates, since RVT would add
   about a fifth to the insertion.
4. After routing, behind release 1.0's electrical ECO: threshold recovery, LVT cells off the
   clock network with 25 ps or more of setup slack at SS to RVT, in steps from 200 ps down, with
   the give-back below 10 ps, under the ECO's hold guard at FF with extracted wires; the stage
   fails if the layout then misses setup or hold. Steps below 25 ps gave 0.13 mW more and are
   not taken (run record r17).

.. list-table:: Power targets of release 1.3 at TT, against release 1.1 measured the same way
   :header-rows: 1

   * - Figure
     - Baseline (run record r16)
     - Target
   * - Full load, standard cells and macros
     - 120.19 mW
     - at least 12% lower, at most 105.76 mW
   * - Full load, standard cells
     - 87.36 mW
     - at least 1% lower, at most 86.49 mW
   * - Quarter load, standard cells and macros
     - 29.37 mW
     - no higher
   * - Idle, standard cells and macros
     - 1.64 mW
     - no higher

The standard-cell target rests on the measured yield of the recovery scripts (about 1.4 mW at
943 ps, scaled from release 1.2's figures); the memory gates change the standard cells by about
0.1 mW. The macro part of the saving rests on the kit's memory views, which charge every clock
edge the same energy, enabled or not; a compiled memory charges a deselected edge far less, so on
silicon with compiled memories the saving of the gates would be smaller than these figures say.
``scripts/lp_power_judge.py`` judges the revision's three power runs against the baseline's.

Checks of the revision. The memory clock check (``make memory-clock``) runs every run of the
locked testbench on the revision's copy with a monitor bound into each memory wrapper, and counts
at each port, in each cycle of the wrapper's clock, edges without an access and accesses without
an edge; neither is allowed. It fails on release 1.1's copy, and its self-test plants a gate held
open and a gate that opens a cycle late. The sign-off configuration ``signoff/txs_lp.toml`` has
its own design description at 943 and 1886 ps (``eco/txs_lp.json``), a [frozen] table against
the rebuilt 1.0 DEF that keeps ports, pins, pin order and outline, and five planted faults: the
three clock-gate faults of release 1.1 in the revision's copy, caught by the clock-gating bench,
and the two memory clock faults, caught by the memory clock check.

Release 1.4: the compact derivative of the low-power part
---------------------------------------------------------

Release 1.4 (``txs_dense``) puts release 1.3's function, sources and power measures into a
smaller outline, so that the transcoder's eight units take less of its floorplan. It is closed at
943 and 1886 ps to every target of release 1.0, with the port list and the order of the pins
along each edge unchanged; the slot's size and the pin places change. Releases 1.0 to 1.3 stay as
they are and keep rebuilding, which the table of release checksums and ``make rebuild-check``
show.

Outline. Release 1.0's outline was set from 54% starting utilization. The derivative's is derived
the same way from release 1.3's synthesized netlist: 13,510 um2 of cells with every flop counted
as its scan twin and 3,979 um2 of macros, a 1.6:1 die with a 2.16 um margin, rounded to rows and
sites (``make dense-outline``). The specification allows at most 29,800 um2, which is the 62%
outline.

.. list-table:: Outlines from release 1.3's netlist
   :header-rows: 1

   * - Starting utilization
     - Die (um)
     - Die area
     - Rows, estimated
     - Row fill after routing
     - Placement density
   * - 62%
     - 218.106 x 136.350
     - 29,739 um2
     - 22,602 um2
     - 64.4%
     - 0.75
   * - 65%
     - 213.138 x 133.380
     - 28,428 um2
     - 21,326 um2
     - 68.3%
     - 0.79
   * - 68%
     - 208.494 x 130.410
     - 27,190 um2
     - 20,120 um2
     - 72.3%
     - 0.83

Starting utilization says little about the rows: with the macros and their 2 um halos taken out,
release 1.3 filled 52.6% of its rows after the tree, hold and repair cells, which add about 7.8%
to the synthesized area. Density is therefore measured over the rows, and the placement density
is set from the synthesized cells' row fill, that growth and 10 points of headroom, as release
1.0's 0.62 stood about 10 points over its final fill.

Trials and choice. Each outline was placed, routed and timed in a configuration of its own
(``flow/config_dense_62.mk`` and the others) with its own pin plan, spares and scan chains, and
its idle power was measured from the bench (run record r21). All three routed with no violation
and met setup and hold at sign-off. The densest, 68%, came out at 1.668 mW idle, over the
1.642 mW bar; 65% met it at 1.618 mW. The derivative takes the 65% outline: a die of 213.138 x
133.380 um (28,428 um2, 81.3% of release 1.0's), a core of 208.818 x 129.060 um, 68% of the rows
filled after routing.

Floorplan. The data flow of release 1.0 on the smaller core: the queue SRAMs against the north
edge in the west, facing each other across the 12 um queue channel; the row transform; the column
of four transpose register files at the centre, mirrored to face east and centred on its placed
height (112.24 um, 116.24 um with its halos); the column transform, quantizer and rate estimator;
the combiner with the node-cost file in the northeast and the result buffer at the east edge; the
AXI4-Lite slave and registers south of the centre. Power grid, trunks, two-level H-tree, unit
gates at the taps, memory clock gates, eight scan chains and one spare group per 25 x 25 um tile
are release 1.3's, scaled to the core by the same scripts.

Pins. Every port keeps its edge, layer and shape and its place in the order along its edge
(``flow/pins_dense.tcl``, from the rebuilt 1.0 layout). West and east pins keep their distance
from the north edge, so the residual pins stay beside the queue SRAMs and the result pins beside
the node-cost file; the clock and reset pins keep their places at the southwest corner, and the
other south pins spread over the shorter edge in proportion. Each pin ends on a track of its
layer.

Residual inputs. The bench drives the residual data with random values while ``resid_valid`` is
low, so the input buffer, the hold buffers and the register behind each residual pin toggle in
every idle cycle. The idle bar stands only 0.042 mW over release 1.3, and the trials' idle totals
moved by 0.057 mW, nearly all of it in the queue's input paths. Two steps keep them short and
small. After global placement, the first cell behind a residual input that lands farther than
40 um from its pin moves with the buffers on its way beside the queue's other input registers at
its pin's height (``flow/global_place_dense.tcl``). At 60 um only ``u_queue.beat_last`` and the
gate behind ``resid_valid`` moved, pulled east by their fanout, and in release 1.4.1's first
layouts the registers of ``resid_data[80]`` to ``resid_data[98]`` stayed 38 to 48 um from their
pins, with input buffers pushed up the channel between the queue SRAMs, so that the longest
wire reached 68.8 um against release 1.3's 68.1 um. Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which
give the same delay with fewer and smaller cells than the BUFx4 that release 1.3's list leaves it:
in the first layout of the chosen outline the 130 input paths carried 557 BUFx2 and BUFx4 cells
and the queue drew 0.28 mW of combinational power at idle, and with the delay cells 373 cells
and 0.09 mW (run record r22).

Memory clock gates. A memory clock gate hangs on its unit gate's own tree, not on a tap copy's,
since the sign-off command's RTL check pairs it with its RTL gate only there. In the smaller
core the tap with most of the queue's gated registers lay near the centre, and the nearest net of
the queue gate's tree was 91 to 163 um from the SRAM clock pins; that wire broke the clock slew
limit in one trial. The derivative keeps each unit gate that has memory gates below it at the tap
whose farthest memory clock pin is nearest (``TXS_UNIT_GATE_AT_MEMORIES``), and its copies take
the other taps. The transpose's eight memory gates span the 112 um column; the tap nearest most
of them, which release 1.4 took, left the top bank's gates 70 um from the gate's tree in release
1.4.1's first layout, and the top bank's read clock arrived at 382.8 ps at SS.

Checks of the derivative. ``signoff/txs_dense.toml`` includes the derivative's locked limits and
release 1.3's design description, with a [frozen] table against the rebuilt 1.0 DEF that keeps
the ports and the pin order, and release 1.3's five planted faults. The utilization and floorplan
checks take their targets from the derivative's configuration (``CHECKS_CONFIG``); the floorplan
check holds the transpose column to 119 um with its halos and to the core's centre within a row;
the residual wire check compares each layout with release 1.3's. The power judge
(``scripts/dense_power_judge.py``) compares the derivative's three power runs with release 1.3's
layout measured the same way, which ``make lp-reference`` measures only when that layout equals
its entry in the table of release checksums, and with release 1.1's baseline.
