r14: release 1.1 again at release 1.2's commit
==============================================

Four files that the release 1.1 build reads changed after run r12's commit 7b6fdca (the scan
shift simulation's cell models, the floorplan check's self-test and its list, the hand-off view
script and the check steps). So ``make signoff-1.1`` ran once more, in a fresh clone of commit
b9723de, release 1.2's commit, in ``/work`` beside the locked copy, with an empty build folder and
the session's environment, in 91 minutes on 15 cores (02:21:24 to 03:52:12 UTC); release 1.2's
run r13 shared the machine for the first 11 of them.

Every part passed, and the layout is release 1.1's: the rebuilt 1.0 netlist, LEF and SPEF have
run r9's checksums behind their headers, and the ECO layout's DEF has the same SHA-256 as runs
r10's and r12's.

.. code-block:: text

   ECO BASE PASS: the rebuilt layout is release 1.0's
   ECO STAGE PASS: setup SS +22.6 ps and hold FF +8.9 ps against bars of +20.8 and +7.0 ps, every unchanged net of 1.0 held
   SIGNOFF PASS txs-eco: 31 passed; not applicable: antenna, rebuilt, levels
   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share clock-tree scan-shift
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest gated-flops-selftest vt-share-selftest power-selftest clock-tree-selftest eco-route-selftest scan-shift-selftest
   ECO POWER: full          87.34              120.09   87.34, 120.09
   ECO POWER: quarter       20.64               29.35   20.64, 29.35
   ECO POWER: idle           0.74                1.64   0.74, 1.64
   ECO POWER: held           0.48                1.38   standard cells 0.54% of full load (at most 15.0%)
   ECO POWER PASS: every run within 1% of release 1.0 or lower, and the held beat within the idle bound
   ECO STAGE FAIL: hold FF -7.5 ps is below +7.0 ps        (the stage's self-test, as wanted)
   HANDOFF CHECK PASS: every judged port within 5 ps of the routed layout or explained, LEF pins and obstructions as in the layout
   make signoff-1.1: release 1.1 passed the sign-off command, the ECO stage's self-test, the own checks and their self-tests, the power comparison with release 1.0 and the hand-off read-back
