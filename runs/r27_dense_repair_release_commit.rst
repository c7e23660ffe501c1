r27: release 1.4.1 from a fresh clone of its commit
===================================================

``make signoff`` ran from a fresh clone of the release commit df34b2d in a folder beside the
project, with ``build/`` a link to an empty folder, on 15 cores, while the landing test ran from
a fresh clone of 17760ca for its first quarter of an hour. The derivative's DEF came out
byte-identical to run record r26's and to layout E of run record r25 (MD5
948ccbacfb8c20c78511a61b93b15694), and every part passed, the hand-off read-back and its
self-test among them.

.. code-block:: text

   ECO BASE PASS: the rebuilt layout is release 1.0's
   ECO STAGE PASS: setup SS +22.6 ps and hold FF +8.9 ps against bars of +20.8 and +7.0 ps, every
     unchanged net of 1.0 held
   RELEASE CHECKSUMS PASS: releases 1.0, 1.1, 1.3 in build, every file equal to the table
   DENSE PIN TABLE PASS: flow/pins_release_1_0.txt is release 1.0's rebuilt layout's
   SIGNOFF PASS txs_dense: 31 passed; not applicable: antenna, rebuilt, levels
   DENSE CHECKS PASS
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest
     gated-flops-selftest vt-share-selftest power-selftest clock-tree-selftest eco-route-selftest
     scan-shift-selftest
   MEMORY CLOCK PASS: 12 ports over 11 runs, 449739 accesses in 951210 wrapper clock cycles, every
     access with its edge and no edge without an access
   SELFTEST PASS: the clean copy passed and dense_memory_gate_held dense_memory_access_dropped
     failed of their own kind
   POWER RATIO PASS: idle 0.7% (at most 15%), quarter load 23.5% (at most 40%)
   DENSE POWER PASS
   HANDOFF PASS: 9 views, commit df34b2d, MANIFEST.txt in build/dense/handoff
   HANDOFF CHECK PASS: every judged port within 5 ps of the routed layout or explained, LEF pins and
     obstructions as in the layout
   make signoff: releases 1.0, 1.1 and 1.3 rebuilt equal to the table, and release 1.4.1 passed the
     sign-off command, the own checks and their self-tests, the memory clock check and its
     self-test, the power ratios and the comparison with releases 1.3 and 1.1, and the hand-off
     read-back
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:30:06
   Exit status: 0

The sign-off command's figures and items equal those of run record r26. The landing test from
the fresh clone of 17760ca (the release commit with its records and documents) passed in 14
minutes 28 seconds, with only ``PATH`` in the environment and an empty home folder.

Not run here: the earlier releases' sign-off targets and ``make rebuild-check`` (releases 1.0,
1.1 and 1.3 were rebuilt equal to the table in this run).
