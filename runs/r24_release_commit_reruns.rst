r24: release 1.3's sign-off and the rebuild check from release 1.4's commit
=========================================================================

Release 1.4 changed files that release 1.3's build reads (the Makefile, the power and clock
scripts shared with the derivative). ``make signoff-1.3`` and ``make rebuild-check`` each ran once
from a fresh clone of release 1.4's commit c03515b, in a folder beside the project, with
``build/`` a link to an empty folder, on a build machine of 15 cores that had just replaced the
one of run records r20 to r23 (whose runs of these two targets were stopped with that machine,
before their ends). Both started at 17:18 UTC and ran side by side; from 17:48 to 18:02 the
1.0 and 1.1 layouts of ``make signoff-1.1`` (run record r20) were built in a third clone beside
them, and that target's sign-off command waited for the end of ``make signoff-1.3``. The
landing test ran from a fresh clone of commit 53c6ed6 (release 1.4 and its records) while
``make signoff-1.3`` was in its own checks.

``make signoff-1.3``
--------------------

1 hour 38 minutes (17:18 to 18:56 UTC), exit status 0. Report lines, from the target's log:

.. code-block:: text

   ECO BASE PASS: the rebuilt layout is release 1.0's
   ECO STAGE PASS: setup SS +22.6 ps and hold FF +8.9 ps against bars of +20.8 and +7.0 ps, every
     unchanged net of 1.0 held
   SIGNOFF PASS txs_lp: 31 passed; not applicable: antenna, rebuilt, levels
   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share clock-tree scan-shift
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest gated-flops-selftest
     vt-share-selftest power-selftest clock-tree-selftest eco-route-selftest scan-shift-selftest
   MEMORY CLOCK PASS: 12 ports over 11 runs, 447939 accesses in 947014 wrapper clock cycles, every
     access with its edge and no edge without an access
   SELFTEST PASS: the clean copy passed and lp_memory_gate_held lp_memory_access_dropped failed of their own kind
   POWER RATIO PASS: idle 0.8% (at most 15%), quarter load 23.6% (at most 40%)
   full     total_mw            120.1857  101.8562  105.7634  -15.25%  at least 12% lower PASS
   full     standard_cell_mw     87.3626   85.2971   86.4890   -2.36%  at least 1% lower PASS
   quarter  total_mw             29.3699   24.4102   29.3699  -16.89%  no higher PASS
   idle     total_mw              1.6421    1.6000    1.6421   -2.56%  no higher PASS
   LP POWER PASS
   HANDOFF PASS: 9 views, commit c03515b, MANIFEST.txt in build/lp/handoff
   HANDOFF CHECK PASS: every judged port within 5 ps of the routed layout or explained, LEF pins and
     obstructions as in the layout
   make signoff-1.3: release 1.3 passed the sign-off command, the own checks and their self-tests,
     the memory clock check and its self-test, the power ratios and the comparison with release
     1.1, and the hand-off read-back

Unlike the runs of run record r20 from release 1.3's own commit, the sign-off command's ``lock``
check passed here (3 of 3), since c03515b holds the derivative's locked limits. ``frozen`` passed
4 of 4 against the rebuilt 1.0 DEF, ``faults`` 5 of 5 and ``record`` 19 of 19; the command's
figures are those of run record r19 (setup slack 9.8 ps, hold slack 10.1 ps, die 34,980 um2,
interval 320 and latency 408 cycles), and its checks ended 1,718 s after it started.

The target does not compare its layouts with the table of release checksums. That comparison
was run on its build folder after the target had ended:

.. code-block:: text

   $ python3 scripts/release_checksums.py check --table runs/release_checksums.csv --build build 1.0 1.1 1.3
   RELEASE CHECKSUMS: 1.3 netlist: equal, build/lp/flow/orfs/results/asap7/txs/base/6_final.v 13,030,443 bytes d65593548cc6e6f0
   RELEASE CHECKSUMS: 1.3 def: equal, build/lp/flow/txs_final.def 107,676,047 bytes 1f6bd68f101c1e7e
   RELEASE CHECKSUMS: 1.3 spef: equal, build/lp/flow/orfs/results/asap7/txs/base/6_final.spef 92,988,003 bytes 62be3bd3bff26b34
   RELEASE CHECKSUMS PASS: releases 1.0, 1.1, 1.3 in build, every file equal to the table

``make rebuild-check``
----------------------

33 minutes 35 seconds (17:18 to 17:52 UTC), exit status 0:

.. code-block:: text

   RELEASE CHECKSUMS PASS: release 1.0 in build, every file equal to the table
   RELEASE CHECKSUMS PASS: release 1.1 in build, every file equal to the table
   RELEASE CHECKSUMS PASS: release 1.2 in build, every file equal to the table
   RELEASE CHECKSUMS PASS: release 1.3 in build, every file equal to the table
   REBUILD CHECK PASS: releases 1.0 1.1 1.2 1.3 rebuilt, every file equal to the table

So release 1.4's changes to the shared scripts leave the layouts of releases 1.0 to 1.3
byte-identical in their netlists, DEFs and SPEFs. The check's self-test (planted differences)
is in run record r20 and was not run again here.

The flows ran faster on this machine than on the earlier ones: the four releases were rebuilt in
34 minutes, where ``make signoff`` of release 1.0 alone took 64 minutes in run record r9. The
results are equal to the table all the same; the times above are this machine's.

The landing test
----------------

``.ci/run`` from a fresh clone of commit 53c6ed6, started with an environment of ``PATH`` alone
and an empty home folder: exit status 0 in 12 minutes 32 seconds, ending with ``CHECKS SELFTEST
PASS: xcheck-selftest check-floorplan-selftest utilization-selftest gated-flops-selftest
vt-share-selftest power-selftest``.

Not run here: ``make signoff`` of release 1.4 (run record r23), the rebuild check's self-test
(run record r20), and ``make signoff-1.2`` and ``make signoff-1.0`` from this commit (they ran from
release 1.3's commit in run record r20).
