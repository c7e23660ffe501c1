r16: release 1.1 measured again as the baseline of the low-power revision
==========================================================================

The power runs of releases 1.0 to 1.2 left the read data of the seven memories without
activity: the memories' Liberty views have no sequential model, so the analysis never reaches
their outputs, and the 576 read-data pins with the 516 register and logic pins they drive (1,092
pins) kept none. With ``POWER_MEMORY_OUTPUTS=1`` the power chain now annotates each memory output
from the bench's activity table by the macro's RTL name and pin, and reads each memory view with
its one read arc taken from the port's read enable, so that the propagation goes on from the
annotated pins. Nothing is timed in that session, and the earlier releases' power runs, which
leave the variable at 0, give the same logs as before (a full-load run of release 1.1 with the
default came out byte-identical to run r10's).

Release 1.1's ECO layout (the DEF of runs r10, r12 and r14) was measured so at TT in the three
bench runs (``make lp-baseline``), with the breakdown at full load. The bench's activity tables
are byte-identical to release 1.1's own.

.. code-block:: text

   POWER memory outputs annotated: 576 of 576
   POWER pins without activity: 0, of which 0 between memory outputs and registers
   POWER run full standard_cell_mw 87.3626
   POWER run full macro_mw 32.8231
   POWER run full total_mw 120.1857
   POWER RATIO PASS: idle 0.8% (at most 15%), quarter load 23.6% (at most 40%)

.. list-table:: Release 1.1 at TT, r10 and measured again
   :header-rows: 1

   * - Run
     - Standard cells, r10 (mW)
     - Standard cells, baseline (mW)
     - Total, r10 (mW)
     - Total, baseline (mW)
   * - Full load
     - 87.34
     - 87.36
     - 120.09
     - 120.19
   * - Quarter load
     - 20.64
     - 20.65
     - 29.35
     - 29.37
   * - Idle
     - 0.74
     - 0.74
     - 1.64
     - 1.64

The figures moved by 0.08% at most. The macros' share grew by the switching of the read-data
nets, which the analysis charges to the driving macro (0.07 mW at full load), and the standard
cells by 0.02 mW. The revision's bars follow: full-load total at most 105.76 mW (12% lower),
full-load standard cells at most 86.49 mW (1% lower), quarter-load total at most 29.37 mW and idle
total at most 1.64 mW.

Breakdown at full load
----------------------

By unit and class (mW at TT). Units are the design's top-level instances; the sequencer sits
inside the transform engine. Logic cells other than registers, gates and macros take the unit of
the nearest named cell they reach, and the tree's buffers, delay buffers and macro clock buffers
are a row of their own. Register clock pins are the flops' power with every register output,
memory output and data input held still and the clocks running as annotated; the clock pins'
wire and pin capacitance stay with the clock network.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock network
     - Register clock pins
     - Registers
     - Combinational
     - Macros
     - Total
   * - Transform engine
     - 0.28
     - 4.09
     - 4.86
     - 56.58
     - 23.10
     - 88.91
   * - Cost engine
     - 0.35
     - 3.42
     - 1.48
     - 8.37
     - 5.71
     - 19.33
   * - Queue
     - 0.04
     - 0.17
     - 0.09
     - 0.27
     - 4.02
     - 4.59
   * - Clock tree (1,576 buffers)
     - 7.34
     -
     -
     -
     -
     - 7.34
   * - Registers, AXI, result, status, synchronizers
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     -
     - 0.02
   * - Total
     - 8.01
     - 7.69
     - 6.44
     - 65.23
     - 32.82
     - 120.19

Memory clock ports
------------------

The kit's memory views charge 1.345 pJ on each clock edge of each clock pin, enabled or not. Each
port's power at full load and its access share: edges are transitions per core cycle in the power
run (two per clocked cycle), and the share is from the memory clock check's counts over the
workload run (cycles with a read or write through the port against cycles clocked).

.. list-table::
   :header-rows: 1

   * - Port
     - Transitions per cycle
     - Power (mW)
     - Accesses in cycles clocked
   * - SRAM 0 and 1, ``clk`` (each)
     - 1.32
     - 1.88
     - 50.6%
   * - Node-cost file ``rclk``
     - 1.95
     - 2.78
     - 26.6%
   * - Node-cost file ``wclk``
     - 1.95
     - 2.78
     - 25.4%
   * - Transpose banks 0 to 3, ``rclk`` (each)
     - 1.97
     - 2.81
     - 48.8%
   * - Transpose banks 0 to 3, ``wclk`` (each)
     - 1.97
     - 2.81
     - 58.5%

The twelve ports draw 31.80 mW of the macros' 32.82 mW, and about half of it (some 16 mW, 13.5% of
the block) falls on edges in cycles without an access: the transpose banks are clocked in nearly
every cycle of their unit's clock and accessed in about half, and the node-cost file in a quarter.
This is the reason for the memory clock gates. The standard cells hold no single item of that
size: the clock tree's 7.3 mW and the register clock pins' 7.7 mW are already behind the unit and
group gates, and the transform networks' combinational logic (56.6 mW) is the function itself, so
the standard-cell measures are the recoveries of the flow.

Over all eleven bench runs, release 1.1's memory clock check (``make memory-clock`` on release
1.1's copy) fails as expected, with edges without an access at every port:

.. code-block:: text

   MEMORY CLOCK FAIL: edges without an access at txs_tb.dut.u_cost_engine.u_combiner.u_node_costs.u_macro.rclk (59831 over all runs, first in run workload; 12 of 12 ports)

Not checked here: the macro figures rest on the kit's memory views, which charge every edge the
same energy; a compiled memory charges a deselected edge far less, so the macro part of any saving
is this model's.
