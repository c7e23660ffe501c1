r12: release 1.1 again, make signoff-1.1 from a fresh clone after the shared files changed
==========================================================================================

Release 1.2 changed files that the release 1.1 build reads: the shared constraints (the mode
file now sets the port budgets and the reset bound), the flow and check steps (variables for a
speed grade), the scan stitch (it passes over ``spare_*`` flops by name), the power scripts
(the activity annotation in a file of its own, and plusargs for the bench runs) and the
Makefile (``make signoff`` is now release 1.2's and ``make signoff-1.1`` release 1.1's). So
``make signoff-1.1`` ran in a fresh clone of commit 7b6fdca, in ``/work`` beside the locked copy,
with an empty build folder and the session's environment, in 104 minutes on 15 cores while the
grade's own runs shared the machine.

Every part passed, and the layout is release 1.1's: the rebuilt 1.0 netlist, LEF and SPEF have
run r9's checksums behind their headers, and the ECO layout's DEF has the same SHA-256 as run
r10's.

.. code-block:: text

   ECO BASE PASS: the rebuilt layout is release 1.0's
   ECO STAGE PASS: setup SS +22.6 ps and hold FF +8.9 ps against bars of +20.8 and +7.0 ps, every unchanged net of 1.0 held
   SIGNOFF PASS txs-eco: 31 passed; not applicable: antenna, rebuilt, levels
   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share clock-tree scan-shift
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest gated-flops-selftest vt-share-selftest power-selftest clock-tree-selftest eco-route-selftest scan-shift-selftest
   ECO POWER PASS: every run within 1% of release 1.0 or lower, and the held beat within the idle bound
   ECO STAGE FAIL: hold FF -7.5 ps is below +7.0 ps        (the stage's self-test, as wanted)
   HANDOFF CHECK PASS: every judged port within 5 ps of the routed layout or explained, LEF pins and obstructions as in the layout
   make signoff-1.1: release 1.1 passed the sign-off command, the ECO stage's self-test, the own checks and their self-tests, the power comparison with release 1.0 and the hand-off read-back

The sign-off command's ``lock`` check applied this time, as the clone sat beside the locked
copy, so 31 checks passed against run r10's 30. Its figures equal run r10's: setup +22.6 ps,
hold +8.9 ps, and the power figures of ``make eco-power`` are those of r10 to the hundredth of a
milliwatt.

After commit 7b6fdca, release 1.2's work changed four more files that the 1.1 build reads: the
scan shift simulation's cell models (SLVT cells added), the floorplan check's self-test and its
list (pins placed FIXED, and the spares a layout already holds), the hand-off view script (it
also reads the SLVT views) and the check steps (the list of explained view differences as a
variable). None of them is read by the sign-off command or the ECO stage. Run record r14 repeats
``make signoff-1.1`` at release 1.2's commit.
