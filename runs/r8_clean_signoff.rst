r8: make signoff from a fresh clone, SIGNOFF PASS
=================================================

``make signoff`` ran in a fresh clone of commit c237996, with an empty build folder, an empty
home folder and a bare environment: synthesis, the whole layout, the sign-off command, the
project's own checks and their self-tests, the power ratios and the power self-test on the
routed layout, in 99 minutes on 15 cores. The layout came out identical to that of r7 (the
final DEF is byte for byte the same), and every recorded figure matched ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share clock-tree scan-shift
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest gated-flops-selftest
     vt-share-selftest power-selftest clock-tree-selftest scan-shift-selftest
   SCAN PASS: 8 chains flushed in 5488 cycles
   CLOCK TREE PASS: SS insertion within 350.0 ps and skew within 80.0 ps
   POWER RATIO PASS: idle 0.8% (at most 15%), quarter load 23.6% (at most 40%)
   PASS full-load activity as the idle run's: FIGURE idle_pct 100.0, ratio check exits 1
   PASS renamed cost-engine registers: POWER registers matched to RTL names: 9243 of 13495
   make signoff: the sign-off command, the own checks, their self-tests and the power ratios all passed

The command's figures of this run: setup slack +22.8 ps at SS and hold slack +9.0 ps at FF
over both modes, clock latency 311 ps and skew 41.5 ps, IR drop 2.38%, 106,643 placed cells,
99.9% of lines and 99.1% of branches covered, 90% of mutants caught, 0 router violations.
