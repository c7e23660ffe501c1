r25: release 1.4.1, the repair of the compact derivative, on the development build
==================================================================================

Release 1.4 (commit c03515b) had four faults: a coefficient of exactly -32768 quantized with a
step of 0 lost its squared error, the shift mode held ``scan_en`` at 1 and so left every gated
register untimed, the sign-off command judged power and IR drop over the whole workload run
rather than its full-load part, and the landing test placed and proved release 1.0 instead of
the delivered release. Each was mended at its cause, and the derivative was laid out again once
from its new copy, in release 1.4's outline, pin plan and flow. The runs below used the working
trees of commits ab245ea to d2b5a01 on 15 cores, with release 1.0's, 1.1's and 1.3's layouts
rebuilt from c0b9334 beside them.

Squared error at a step of 0
----------------------------

The locked top bench's extremes run selects the never-loaded set 1 (steps 0) and searches a
block of -1024 whose top left sample in each 4x4 tile is -1022, so that every 4x4 DCT_DCT
candidate has a DC of exactly -32768 without saturating. Stage 5 of ``txs_quantizer`` kept
``square_4[29:0]``, and 2^30 wrapped to 0. ``eco/txs_1_4_1.patch`` carries 31 bits through the
lane output, the cost engine's ``square_5`` and the rate estimator's input; the distortion sum
was 38 bits wide already.

.. list-table:: The extremes run on the sign-off command's bench
   :header-rows: 1

   * - Copy
     - Result
   * - Release 1.3's (release 1.4's sources)
     - BENCH FAIL: got cost 3856, kernel 00000000; expected cost 17173727376, kernel ffffffff
   * - Release 1.0's RTL
     - the same, and the command's coverage and mutants checks fail on the same run
   * - The derivative's (``build/dense/src``)
     - bench 15 of 15, coverage 3 of 3, mutants 2 of 2 (the five survivors of the earlier
       configurations), clock-gating bench 563 gates

Releases 1.0 to 1.3 keep the fault, and ``tb/pending`` lists the run for their sign-off
configurations. The issue's second case (AC_STEP never written, an AC coefficient of exactly
-32768 in an 8x8 DCT_ADST candidate) is in no bench of the project; it takes the same path
through the same lane output.

Shift mode
----------

With ``scan_en`` held at 1 by case analysis, the timer passed no clock through any clock gate
in the shift mode. The shift mode files now leave the port free, with half the 10 ns period
outside the block, and the reset crossings are listed in both modes. On layout A below, the
shift mode's worst setup at SS is +880.5 ps and its worst hold at FF +10.2 ps, and its ten
worst hold paths at FF are chain links from a gated register's QN to the next register's SI
(+10.9 ps), clocked through both registers' gates. 71,471 endpoints are timed over both modes,
against 57,302 in run record r23. On layout E the shift mode's worst setup is +882.1 ps and its
worst hold +5.6 ps, the functional mode's worst hold.

Power and IR drop over the full-load window
-------------------------------------------

The derivative's sign-off configuration now takes power and IR over the workload run's
``load_start_ns`` to ``load_end_ns`` (630 to 4365 ns). Four layouts were built from the
derivative's copy with ``make dense-final``, each judged on its routed layout before the next:

.. list-table::
   :header-rows: 1

   * - Layout
     - What changed
     - Drop VDD / VSS (sign-off)
     - Clock tree (project's check at SS)
     - Residual wire, longest
     - Outcome
   * - A
     - release 1.4's flow on the new copy
     - 1.82% / 1.63% at 60.43 mW
     - fail: top transpose bank's read clock at 382.8 ps, clk skew 98.9 ps; registers up to
       355.4 ps
     - 63.8 um
     - not taken
   * - B
     - A with the M8 and M9 straps at 10.8 um instead of 21.6 um
     - 1.36% / 1.21% at 60.69 mW
     - not run; the sign-off command's skew 99.5 ps (goal 80 ps), a register at 382.5 ps
     - not run
     - not taken
   * - C
     - A with the transform engine's unit gate at the tap nearest its farthest memory clock pin
     - not run
     - pass: clk registers 281.3 to 327.5 ps, macro pins 298.6 to 315.9 ps
     - 68.8 um (``resid_data[88]``, over release 1.3's 68.1 um)
     - not taken
   * - E
     - C with residual input registers moved beyond 40 um from their pins instead of 60 um
     - 1.83% / 1.63% at 60.46 mW
     - pass: clk registers 270.9 to 319.1 ps, macro pins 288.0 to 307.2 ps, axi_clk 285.0 to
       322.8 ps
     - 44.0 um (``resid_data[86]``)
     - release 1.4.1

In A and B the late branch is the transform engine's unit gate, which stayed at the tap nearest
most of its eight memory clock gates (y 50 um) while the top bank's gates stand at y 120 um; they
hung on the one buffer of the gate's own tree, 70 um away, and the tree step found that macro
branch at 396.6 ps, which delay buffers can't bring back. The registers on the same buffer
(``u_transform_engine.coef_valid`` among them) came out at 345 to 383 ps. B's grid lowered the
drop by a quarter, but its tree was no better than A's and its whole sign-off run failed the skew
goal, so the grid stayed release 1.0's. In C the gate stands at tap 11_00, 68.6 um from its
farthest memory clock pin, and the macro branches came out at 257 to 320 ps before the delay
buffers. C's residual wire for ``resid_data[88]`` ran from the pin at y 90 um to its input buffer
30 um up the channel between the queue SRAMs; the registers of ``resid_data[80]`` to ``[98]``
had landed 38 to 48 um from their pins, inside the 60 um reach. E moves those six registers to
their pins' height with their buffers. Layout D (C with a 50 um reach) moved no register that C
had not moved and was stopped after global placement.

The whole sign-off run on E, with ``--record``, passed every check (30 passed; antenna, rebuilt
and levels not applicable; record written): setup +7.8 ps, hold +5.6 ps, latency 297.7 ps,
skew 44.3 ps, power 60.46 mW, drop 1.83% on VDD at a transpose register file and 1.63% on VSS.
Its power runs: full load 101.08 mW (84.50 mW in cells), quarter 24.09 mW, idle 1.478 mW, each
within the judge's bars (DENSE POWER PASS).

The command's power is not the project's full-load figure. It simulates the final netlist, so
every pin has its own activity, and it adds the limits' 3 and 1.5 mW for each SRAM and register
file to the macros' Liberty power. The project's power runs take the same window's activity at
the registers and memory outputs and let the timer propagate it through the logic, which
counts far more toggles in the transforms' and quantizers' arithmetic than occur:

.. list-table:: Full load at TT, layout E
   :header-rows: 1

   * - Part
     - Sign-off command
     - Project's power run
   * - Standard cells
     - 30.39 mW (sequential 12.00, combinational 10.47, clock 7.91)
     - 84.50 mW
   * - Macros
     - 30.07 mW (Liberty's 16.58 and the limits' 13.5)
     - 16.58 mW
   * - Total
     - 60.46 mW
     - 101.08 mW

Neither counts glitches. A drop scaled from the command's figure to the project's total would be
3.05% on VDD, over the limit, but the project's figure overstates the cells' switching, and the
limit is judged at the command's power. B's grid would have left 2.3% at that power.

Landing test
------------

``make test`` now writes the derivative's and release 1.3's copies and runs the derivative's
function checks beside its layout to placement, early check, equivalence and own checks. From
a fresh clone of commit 61ea16b with an empty home folder, the early check failed the shift
mode's ``scan_en`` entry of [0, 0] ns (mended in 55ae34e); the rest of the target, run on from
there in the same folder, passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 396 s
   GATING PASS: 563 clock gates, every enable low within its unit's bound after each of 15 drains, ...
   PASS  sdc          23 of 23 items passed, 153 s          (early check, after 55ae34e)
   Verdict: EQUIVALENT (exit 0)
   CHECKS PASS on the place layout: xcheck check-floorplan utilization gated-flops vt-share
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest ...

``.ci/run`` from a fresh clone of commit f8ebe5b (layout E's flow, with the mend of the early
check), with only ``PATH`` in the environment and an empty home folder, then passed end to end
in 17 minutes 0 seconds (exit status 0), beside the whole sign-off run on E and E's power runs.
The placed derivative has 13,503 flops (eight more than release 1.4, the squares' new bit), 99.9%
behind clock gates.
