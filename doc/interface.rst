TXS interface specification
===========================

TXS takes 16x16 blocks of inter residuals, tries every transform size and kernel of the
search described below, and returns for each block the cheapest transform tree, the kernel
of every leaf and the total cost. This document gives everything that is seen at the ports
and registers, so that the unit can be verified from it alone. The project's reference model
package computes exactly what is written here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 943 ps. Every port except AXI4-Lite is timed against it.
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two outside the block, rising edges aligned with
       ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``. Assertion and release both pass a
       two-flop synchronizer on ``clk``.
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, asynchronous to ``axi_clk``. Assertion and release both pass a
       two-flop synchronizer on ``axi_clk``.

Both clocks are synchronous, so every path between them is a single-cycle timed path and no
signal needs a synchronizer. No one-cycle pulse passes between the domains. Status bits and
counters live in the core domain and are read by the AXI side as levels. Commands from the
AXI side are levels (register bits) or toggles that the core detects by comparing with its
own copy.

What each reset does alone:

* ``rst_n`` alone clears the residual queue, drops every block that is being received,
  queued or searched, and clears the result buffer, the status held in the core
  (``FRAMING``, ``SATURATED``, ``RESULTS``) and the block number. No result is returned for a dropped
  block. The registers keep their values, so the unit accepts blocks again with the same
  configuration once the reset ends.
* ``axi_rst_n`` alone returns every register to its reset value (``ENABLE`` = 0, both
  configuration sets cleared, no transfer open) and also flushes the core exactly as
  ``rst_n`` does, because blocks in flight would otherwise use a cleared configuration.
* A block cut by either reset is dropped, and the first beat accepted after the reset starts
  a new block.

A reset must be held for at least four cycles of its clock, with both clocks running. After
power-up the outputs are undefined until two edges of each clock have passed with its reset
low.

No port accepts a transfer while the logic behind it is in reset, and no port output changes
between clock edges. Each reset input is sampled by the first flop of its synchronizer; the
second flop's output is the reset of every register, every clock-gate enable and the handshake
outputs of its domain, which therefore all enter reset at the same edge: the second rising edge
of the reset's clock at which the input is seen low. From the clock-to-output delay after that
edge until the synchronizer releases, ``resid_ready`` and ``result_valid`` are low while either
synchronized reset is active, and ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low while the synchronized AXI reset is active. A
handshake at an edge at which the output was still high takes place: a beat accepted there
belongs to a block that the reset then drops, and an AXI write performed there is undone by the
register reset at the next edge. The release likewise passes both flops, and an access in the
first cycle after a synchronizer releases is accepted normally. A neighbour that is not in reset
therefore sees a clean synchronous fall of each handshake output, which its own flops can time.

Residual port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``resid_valid``
     - 1
     - in
     - Beat valid
   * - ``resid_ready``
     - 1
     - out
     - Beat accepted when high with ``resid_valid`` at a rising edge of ``clk``
   * - ``resid_data``
     - 128
     - in
     - Eight samples. Sample i is bits 16i+10 to 16i, two's complement. Bits 16i+15 to
       16i+11 are ignored.
   * - ``resid_last``
     - 1
     - in
     - High on the 32nd beat of a block

A block is 32 beats in raster order. Beat k carries row k/2 (integer division), columns 0
to 7 for even k and columns 8 to 15 for odd k, sample i being column 8(k mod 2)+i. Samples
are 11-bit residuals of 10-bit video (-1024 to 1023).

``resid_ready`` is high while the queue has room for the beat, neither reset is active, and
either ``ENABLE`` is set or a block has been started and not finished. So when ``ENABLE`` is
cleared in the middle of a block, the remaining beats of that block are still accepted and
``resid_ready`` falls after its 32nd beat. The queue holds 16 complete blocks. Complete blocks
are written to the two queue SRAMs in turn, and the search's reads of an SRAM take priority over
writes to it, so ``resid_ready`` can also be low for up to 192 cycles while the queue has room.

Each block takes the configuration set that ``CTRL.SET`` selects when its first beat is
accepted. The section Registers gives the ``clk`` edge at which a ``CTRL`` write takes
effect.

Framing. The unit counts beats itself. Two errors are possible:

* ``resid_last`` is high on beat k < 32. The partial block is dropped with no result, and the
  next beat starts a new block.
* ``resid_last`` is low on beat 32. The block is complete and is searched normally, with the
  framing flag set in its result. The following beats are discarded up to and including the
  next beat with ``resid_last`` high, and the beat after that starts a new block. The
  discarded beats need no room in the queue, but they are accepted only while ``ENABLE`` is
  set, so with ``ENABLE`` clear the tail of a late block waits on the port until ``ENABLE``
  is set again.

Either error sets the sticky bit ``STATUS.FRAMING``.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``result_valid``
     - 1
     - out
     - Result valid, held with ``result_data`` stable until accepted
   * - ``result_ready``
     - 1
     - in
     - Result accepted when high with ``result_valid`` at a rising edge of ``clk``
   * - ``result_data``
     - 96
     - out
     - Result word, fields below

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 39:0
     - ``cost``
     - Total cost of the chosen tree, unsigned, saturated at 2^40 - 1
   * - 40
     - ``split16``
     - 1 when the 16x16 block is split into four 8x8 blocks
   * - 44:41
     - ``split8``
     - Bit 41+q is 1 when 8x8 quadrant q is split into four 4x4 blocks. Zero when
       ``split16`` is 0.
   * - 76:45
     - ``kernel``
     - Bits 46+2p:45+2p hold the kernel code of the leaf that covers 4x4 position p
   * - 84:77
     - ``block``
     - Block number, modulo 256, counted from 0 after a reset. A number is given to every
       block at its first beat, so a partial block that is dropped uses up its number.
   * - 85
     - ``saturated``
     - Some transform block of this block had a saturated intermediate
   * - 86
     - ``framing``
     - ``resid_last`` was low on the 32nd beat of this block
   * - 87
     - ``set``
     - Configuration set used by this block
   * - 95:88
     - reserved
     - Zero

Quadrant q and 4x4 position p are in raster order: quadrant q covers rows 8(q/2) to
8(q/2)+7 and columns 8(q mod 2) to 8(q mod 2)+7, and position p covers rows 4(p/4) to
4(p/4)+3 and columns 4(p mod 4) to 4(p mod 4)+3. Kernel codes follow AV1's transform type
numbering, the first name being the vertical (column) transform:

.. list-table::
   :header-rows: 1

   * - Code
     - Kernel
     - Vertical
     - Horizontal
   * - 0
     - ``DCT_DCT``
     - DCT
     - DCT
   * - 1
     - ``ADST_DCT``
     - ADST
     - DCT
   * - 2
     - ``DCT_ADST``
     - DCT
     - ADST
   * - 3
     - ``ADST_ADST``
     - ADST
     - ADST

Results are returned in the order in which blocks were accepted. Back-pressure on
``result_ready`` never stalls the search: the unit admits a block from the queue only when
the result buffer has an entry reserved for it, so a held result port stops admission, the
queue fills, and ``resid_ready`` falls.

Throughput and latency. At full load the unit starts reading a new block from the queue at
most every 384 cycles, and returns a block's result at most 512 cycles after the block's
first word is read from the queue, while ``result_ready`` is held high. With no block ahead of
it in the unit, a block's first word is read at the sixth ``clk`` edge after the edge that
accepts its 32nd beat.

Clock gating at idle
--------------------

Each unit of the design runs behind a unit clock gate, and its register groups behind group gates
below that one. A gate is open only while its unit or group has work, so that at idle, with
both clocks running and nothing offered at the ports, only the reset synchronizers, the
sequencer's admission state and the clock tree above the gates see the clock. The power figures
at idle and at one block per four slots rest on this.

A unit has drained at the clock edge at which the last result is accepted (``result_valid``
and ``result_ready`` high), or, for the registers, the last AXI response (``BVALID`` and
``BREADY``, or ``RVALID`` and ``RREADY`` high). From the number of core cycles after that edge
given below, every clock-gate enable of the unit is low, the unit gate's and each group gate's,
and it stays low until the unit has work again. New work is a beat offered on the residual port
(``resid_valid`` high, whether or not it is accepted), a block admitted from the queue, or an
AXI request.

.. list-table::
   :header-rows: 1

   * - Unit
     - Unit clock gates
     - Drained at the acceptance of
     - Enables low from (core cycles)
   * - queue
     - one
     - the last result
     - 0
   * - sequencer, row transform, transpose and column transform
     - one, shared
     - the last result
     - 0
   * - quantizer, rate estimator and combiner
     - one, shared
     - the last result
     - 0
   * - result
     - one
     - the last result
     - 0
   * - status in the core domain (``STATUS.IDLE`` and the sticky bits)
     - one
     - the last result
     - 1
   * - registers
     - two on ``axi_clk``, the AXI slave's and the register file's
     - the last AXI response
     - 0, or 20 after the response to a step write, since the divider runs for ten ``axi_clk``
       cycles

A reset opens every gate of its domain, and an AXI reset also those of the core. After
``rst_n`` alone rises, every enable is low from one core cycle after the first core edge at
which the input is high. After ``axi_rst_n`` rises, every enable is low from three core cycles
after that edge, because its synchronizer steps on ``axi_clk``. At idle no gated clock has a
rising edge.

Scan port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable, low in functional operation
   * - ``scan_in``
     - 8
     - in
     - Chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``axi_clk``
   * - ``scan_out``
     - 8
     - out
     - Chain outputs

Chains are stitched after placement. Shift runs at 100 MHz on both clocks with ``scan_en``
high, and every clock gate passes the clock while ``scan_en`` is high.

AXI4-Lite port
--------------

The slave follows AXI4-Lite with a 12-bit address, 32-bit data, byte strobes and no
``PROT`` signals, on ``axi_clk``. Ports are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

* Address and write data may arrive in either order, or together. Each is accepted when
  offered, and the write takes place in the first cycle in which both are held. For every
  write, ``BVALID`` rises in the cycle after the write takes place. At most one write is
  open: neither ``AWREADY`` nor ``WREADY`` rises again until the response has been accepted.
  ``ARREADY`` is low in the cycle after a write takes place, so every read accepted later
  returns the written value.
* Every write to a step register that gets OKAY starts the reciprocal divider, even one that
  changes nothing, and a write answered with SLVERR starts no division. ``STATUS.DIVIDING``
  is 1 in the ten ``axi_clk`` cycles after the write's cycle, the reciprocal is in the set
  from the eleventh, and ``AWREADY`` stays low until the twelfth at the earliest, so that no
  later write can overtake the division. Write data is still accepted while the divider
  runs, and only the address waits.
* At most one read is open. ``ARREADY`` is low while a read is open and rises in the cycle
  after its response is accepted, or a cycle later when a write takes place in the cycle of
  acceptance. ``RDATA`` is sampled from the registers in the cycle in which the address is
  accepted.
* A read and a write to the same register that take place in the same cycle: the read
  returns the value before the write.
* ``BRESP`` and ``RRESP``: 0 (OKAY), 2 (SLVERR) for a refused write or a write to a
  read-only register, 3 (DECERR) for an unmapped address. Addresses are word addresses,
  bits 1:0 are ignored. Refused writes change nothing. Unmapped reads return zero.
* Strobes select the bytes that a write changes. A field that spans bytes takes the written
  bytes and keeps the others.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``ENABLE``: accept residual blocks. [1] ``SET``: configuration set for new blocks.
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``IDLE``. [1] ``FRAMING`` (sticky). [2] ``SATURATED`` (sticky). [3] ``DIVIDING``.
       [4] set 0 in use. [5] set 1 in use. [12:8] complete blocks in the queue, a block
       counting until the search has read it for the last time (0 to 16).
   * - 0x008
     - ``CLEAR``
     - WO
     - Writing 1 to [1] clears ``FRAMING``, to [2] clears ``SATURATED``. Reads return zero.
   * - 0x00C
     - ``RESULTS``
     - RO
     - [31:0] results accepted at the result port since the last reset
   * - 0x010
     - ``ID``
     - RO
     - 0x54585301
   * - 0x100 + 0x100 s
     - ``DC_STEP`` of set s
     - RW
     - [14:0] DC quantizer step, 4 to 32767
   * - 0x104 + 0x100 s
     - ``AC_STEP`` of set s
     - RW
     - [14:0] AC quantizer step, 4 to 32767
   * - 0x108 + 0x100 s
     - ``LAMBDA`` of set s
     - RW
     - [23:0] Lagrange multiplier, unsigned, 4 fractional bits
   * - 0x140 + 0x100 s + 4w
     - ``COST`` word w of set s, w = 0 to 42
     - RW
     - [11:0] cost table entry 2w, [27:16] entry 2w+1

Bits outside the listed fields read as zero, and writes to them are ignored.

``STATUS.IDLE`` is 1 when no block is being received, queued, searched or waiting at the
result port. The discarded tail of a late block counts as no block, so ``STATUS.IDLE`` is 0
for only one ``clk`` cycle after each of its beats. ``STATUS.DIVIDING`` is 1 while the
divider runs. Set s is in use from the first accepted beat of a block that takes it until
that block's result is written to the result buffer, or until the block is dropped. A result
is written to the result buffer one ``clk`` edge before ``result_valid`` rises with it when
the result port holds no other result.

The sticky bits are set by the core and cleared by a ``CLEAR`` write, which acts at ``clk``
edge 5, counted as in Timing of ``CTRL`` below. ``FRAMING`` is set at the second ``clk``
edge after the edge that accepts the faulty beat (the early last beat, or the 32nd beat of a
late block), and ``SATURATED`` at the edge at which the block's result is written to the
result buffer. A bit that is set and cleared at the same edge stays set.

Configuration sets. Set s is locked while it is in use or while ``ENABLE`` is 1 and
``CTRL.SET`` is s. A write to a register of a locked set gets SLVERR and changes nothing,
while an unmapped address gets DECERR whether or not its set is locked. A step write of a
value below 4, judged after the byte strobes are applied, gets SLVERR and changes nothing.
Firmware therefore loads the set that is not selected while the other one serves the frame,
and switches ``CTRL.SET`` between frames. All set registers reset to zero. The cost table
entry 2w+1 of word 42 does not exist and reads as zero.

Timing of ``CTRL``. A ``CTRL`` write takes effect at the residual port a fixed number of
``clk`` cycles after it is accepted. Here ``clk`` edges are counted from the one at which the
write is accepted, edge 0, which is the ``axi_clk`` edge of the later of its address and
data handshakes. The residual port uses the old ``ENABLE`` and ``SET`` up to and including
edge 4, and the new ones from edge 5 on:

* A block whose first beat is accepted at edge 4 or earlier takes the old set, and one
  whose first beat is accepted at edge 5 or later takes the new set.
* After a write that sets ``ENABLE``, ``resid_ready`` is low at a block boundary up to
  edge 4, and high from edge 5 while the queue has room.
* After a write that clears ``ENABLE``, a first beat can still be accepted up to edge 4,
  and the rest of that block is then accepted up to its last beat. No first beat is
  accepted from edge 5 on.

Edge 4 is an ``axi_clk`` edge and edge 5 falls between two. ``s_axi_bvalid`` rises in the
``axi_clk`` cycle that begins at edge 2, so the write response is accepted at edge 4 at the
earliest, and every block whose first beat is accepted after that handshake uses the new
values.

Search computation
------------------

Transforms
~~~~~~~~~~

Every transform block is transformed rows first, then columns, with the one-dimensional
transforms of the AV1 reference encoder (the forward DCT and ADST of 4, 8 and 16 points, with
their butterfly stages and cosine constants). Note that the reference encoder runs the
columns first. With rows first, results differ from it only in rounding. For a transform
block of size N:

1. Each input sample is shifted left by 2.
2. Each row is transformed with the horizontal transform. The cosine precision ``cos_bit``
   is 12 for the 16-point row transform and 13 everywhere else.
3. Each row result is rounded right by 0 (4x4), 1 (8x8) or 2 (16x16) bits, adding half
   before the shift.
4. Each column is transformed with the vertical transform, ``cos_bit`` 13.

Every intermediate value, meaning every output of every butterfly stage of both passes and
the rounded row results, is saturated to 16-bit two's complement (-32768 to 32767). Stages
are those of the reference encoder's one-dimensional functions. Products and sums inside one
stage are exact. The 4-point ADST works on scaled products throughout, so only its four
rounded outputs are saturated. Apart from the butterfly stages, only the shifted input
samples (which never reach the limit) and the rounded row results are saturated. Note that a
flat block of 512 already saturates the 8x8 DCT (its DC would be 32,772), while at 4x4 only
a flat block of -1024 reaches the limit. A transform block in which any value had to be
saturated is a saturated transform block. The three sizes share one gain, eight times the
orthonormal transform, so their distortions compare directly.

The coefficient at vertical frequency v and horizontal frequency h is written c(v, h).

Quantizer and distortion
~~~~~~~~~~~~~~~~~~~~~~~~

Each coefficient is quantized with the DC step for c(0, 0) and the AC step otherwise. For a
coefficient c with magnitude a = abs(c) and step s:

* level = 0 when 4a < 3s (the dead zone),
* otherwise level = floor((a + floor(s/2)) / s).

The dequantized magnitude is level times s, and the coefficient's squared error is
(a - level s)^2. The distortion D of a transform block is the sum of its squared errors.
A step of 0 (a set that was never loaded) gives level 0 for every coefficient, so the squared
error is a^2.

Rate
~~~~

The cost table holds 85 entries of 12 bits, in units of 1/512 bit:

.. list-table::
   :header-rows: 1

   * - Entries
     - Name
     - Use
   * - 16t + n, n = 0 to 15
     - ``LEVEL[t][n]``
     - Coefficient with level n (n < 15), or the first part of level 15 and above
   * - 48 + 9t + k - 1, k = 1 to 9
     - ``EOB[t][k]``
     - End-of-block class k
   * - 75 + t
     - ``ZERO[t]``
     - Transform block with every level zero
   * - 78 + t
     - ``NONZERO[t]``
     - Transform block with some level nonzero
   * - 81, 82
     - ``SPLIT16[0]``, ``SPLIT16[1]``
     - 16x16 node not split, split
   * - 83, 84
     - ``SPLIT8[0]``, ``SPLIT8[1]``
     - 8x8 node not split, split

Here t is the size: 0 for 4x4, 1 for 8x8, 2 for 16x16. Coefficients are ordered by the
zig-zag scan, which is AV1's default scan for these square two-dimensional transforms:
position (v, h) lies on diagonal d = v + h, diagonals are taken in increasing order, and
along an odd diagonal v increases while along an even diagonal v decreases. The scan index
of (0, 0) is 0, of (0, 1) is 1, of (1, 0) is 2, of (2, 0) is 3, so the 4x4 scan visits
raster positions 4v + h in the order 0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15.

The cost of one level n is ``LEVEL[t][n]`` for n < 15, and
``LEVEL[t][15]`` + 512 (2 floor(log2(n - 14)) + 1) for n of 15 and above.

The end of block e is one more than the largest scan index with a nonzero level. Its class
is k = 1 for e = 1, k = 2 for e = 2, and k = 2 + ceil(log2(e)) - 1 for e > 2, so that
classes 3 to 9 hold e = 3 to 4, 5 to 8, 9 to 16, 17 to 32, 33 to 64, 65 to 128 and 129 to
256. A class k of 3 or more carries k - 2 extra bits.

The rate R of a transform block is ``ZERO[t]`` when every level is zero. Otherwise it is
``NONZERO[t]`` + ``EOB[t][k]`` + 512 max(k - 2, 0) plus the cost of every level at scan
index below e (zeros included, at ``LEVEL[t][0]``).

Costs and the search
~~~~~~~~~~~~~~~~~~~~

All sums below saturate at M = 2^40 - 1, and F(x) = floor(lambda x / 16) for the
configuration's ``LAMBDA``. The cost of a transform block is J = M when it is saturated,
and J = min(M, D + F(R)) otherwise.

The candidates are the 16x16 block with ``DCT_DCT`` and ``ADST_ADST``, each 8x8 quadrant with
all four kernels, and each 4x4 block with all four kernels. For a node, the best kernel is
the one of least J, a tie going to the lower kernel code.

* A 4x4 node costs the J of its best kernel.
* For an 8x8 quadrant, the unsplit cost is U8 = min(M, J8 + F(``SPLIT8[0]``)) with J8 the
  best kernel's, and the split cost is S8 = min(M, the sum of its four 4x4 costs +
  F(``SPLIT8[1]``)). The quadrant is split when S8 < U8, and costs the smaller.
* For the 16x16 block, U16 = min(M, J16 + F(``SPLIT16[0]``)) and S16 = min(M, the sum of the
  four quadrant costs + F(``SPLIT16[1]``)). The block is split when S16 < U16, and the result's
  cost is the smaller.

Ties therefore go to the unsplit node and to ``DCT_DCT``. The ``saturated`` flag of the
result is set when any of the block's 82 candidate transform blocks (2 at 16x16, 16 at
8x8 and 64 at 4x4) was saturated, whether or not it was chosen. ``STATUS.SATURATED`` is set
with it.
