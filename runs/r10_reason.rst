r10, reason: a beat held on release 1.0's residual port
=========================================================

Before release 1.1 was made, the cost of the weakness that it closes was measured on release
1.0. The queue's unit clock gate opens on ``resid_valid`` alone, so a residual source that
holds a beat on the port while ``resid_ready`` is low keeps the queue's unit clock running,
although no beat is taken. The clock-gating bench of the release 1.1 patch has a held-beat
case for this, and the sign-off testbench of the patch a run ``test=held``, which holds a beat
with ``ENABLE`` clear after the unit has drained and prints that window.

Both ran on copies of release 1.0's RTL with the patched benches (``make eco-sources
eco-reason``, at commit 94e4f5e on the layout rebuilt from release 1.0, whose netlist, LEF and
SPEF equal run r9's). The clock-gating bench fails, as it must on 1.0:

.. code-block:: text

   GATING held-beat enable-clear: 2000 edges of 21 queue gated clocks over 2000 cycles (u_queue.u_unit_gate 2000)
   GATING held-beat full-load: 2000 edges of 21 queue gated clocks over 2000 cycles (u_queue.u_unit_gate 2000)
   GATING held-beat boundary: 2000 edges of 21 queue gated clocks over 2000 cycles (u_queue.u_unit_gate 2000)
   GATING FAIL queue: enable of u_queue.u_unit_gate still high 204 cycles after the CTRL write that clears ENABLE in the held-beat enable-clear case, bound 0 (cycle 14799)

In each of the three cases (``ENABLE`` clear, the queue full at full load, and a block
boundary without a free slot) the unit clock ran on every cycle, while the queue's group gates
below it stayed shut. With the patched RTL the same bench counts no edge in any case.

Power of the held window at TT on the rebuilt 1.0 layout, with the activity of the 1.0 RTL,
beside the idle run of r9:

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells (mW)
     - Share of full load
     - SRAMs, register files (mW)
     - Total (mW)
   * - ``test=held``, 1.0 RTL
     - 0.87
     - 0.99%
     - 5.96, 0.64
     - 7.47
   * - ``test=idle`` of r9, for comparison
     - 0.74
     - 0.85%
     - 0.26, 0.64
     - 1.64

The standard cells stay within the idle bound of 15% even on 1.0, because below the unit
gate the queue's group gates are shut. The cost is in the two queue SRAMs, which sit on the
queue's unit clock and take 5.7 mW of internal power from it; this rests on the kit's
typical-only SRAM view and is an estimate. A held beat costs 7.47 mW on 1.0 against 1.64 mW at
idle with ``resid_valid`` low. Release 1.1's figure for the same window is in run record r10.

Not checked in this run: the sign-off command, which the release run r10 runs on the ECO.
