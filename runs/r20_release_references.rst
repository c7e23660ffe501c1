r20: reference builds of releases 1.0 to 1.3, and their sign-off targets from release 1.3's commit
===================================================================================================

Before release 1.4 changed any shared script, every earlier release's final layout was tied to a
build from its own release commit, and the header-less SHA-256 of its netlist, DEF and SPEF went
into ``runs/release_checksums.csv`` (written by ``scripts/release_checksums.py write``). The
headers left out are the lines that name the writer, a commit, a date or a path: comment lines
before the netlist's first module, comment lines before the DEF's ``DESIGN``, and the SPEF's
comment lines and ``*DATE``, ``*VENDOR``, ``*PROGRAM`` and ``*VERSION``.

.. list-table::
   :header-rows: 1

   * - Release
     - Build
     - Targets
     - Time
   * - 1.0
     - fresh clone of 91271a6 (run r19's build); its netlist and SPEF equal run record r9's
     - ``make final``
     - (run r19)
   * - 1.1
     - fresh clone of 70add3c
     - ``make final eco-sources eco``
     - 15 minutes
   * - 1.2
     - fresh clone of b9723de
     - ``make final eco-base grade-sources grade-final``
     - 21 minutes
   * - 1.3
     - fresh clone of 91271a6 (run r19's build)
     - ``make final eco-sources eco lp-sources lp-final``
     - (run r19)

Both new builds rebuilt release 1.0 on the way and passed the check against run record r9
(``ECO BASE PASS``), and release 1.0 as rebuilt at 70add3c and at b9723de equals the table too, as
does release 1.1 as rebuilt at 91271a6. With the hand-off header put back, the netlists and SPEFs
of releases 1.0, 1.1 and 1.2 give the hand-off checksums of run records r9, r10 and r13.

The rebuild check (``make rebuild-check``) builds releases 1.0 to 1.3 again in an empty build
folder and compares them with the table. Its self-test plants faults in copies of one release's
files and passed on run r19's build:

.. code-block:: text

   PASS clean: release 1.0 unchanged, the comparison passes
   PASS netlist_header: another writer in the netlist's header, the comparison passes
   PASS def_byte: one byte of the DEF body changed, the comparison fails (1.0 def: DIFFERENT)
   PASS spef_missing: no SPEF, the comparison fails (1.0 spef: DIFFERENT, no file)
   PASS no_table: no table, the comparison fails (can't be read)
   PASS table_without_release: release 1.0 not in the table, the comparison fails (release 1.0 is not in the table)
   PASS table_unparsable: one checksum in the table a digit short, the comparison fails (unparsed line)
   REBUILD CHECK SELFTEST PASS

The earlier releases' sign-off targets from release 1.3's commit
----------------------------------------------------------------

``make signoff-1.0`` and then ``make signoff-1.1`` ran in one fresh clone of release 1.3's commit
91271a6, the second reusing the 1.0 layout of the first; ``make signoff-1.2`` ran in a fresh clone
of its own, on a build machine that had replaced the first, and ``make signoff-1.1`` again after
it in that clone.
The lock of the specification gained the derivative's limits (``signoff/txs_dense.limits.toml``)
after that commit, so the sign-off command's ``lock`` check fails on every run from it: one of
the 34 locked files is missing from the commit. Every other check and every other part of the
targets is judged below.

``make signoff-1.0`` (1 h 9 min, its second run; the first run's sign-off command was killed by
the machine's out-of-memory handler while three trial timing runs and power runs of run record
r21 shared the machine, and the target was run again as a whole):

.. code-block:: text

   SIGNOFF FAIL txs (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels
         fail files: 1 of 34 locked files are missing or changed: signoff/txs_dense.limits.toml
   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share clock-tree scan-shift
   CHECKS SELFTEST PASS: ...
   POWER RATIO PASS: idle 0.8% (at most 15%), quarter load 23.6% (at most 40%)
   HANDOFF PASS: 8 views, commit 91271a6, MANIFEST.txt in build/handoff
   HANDOFF CHECK PASS: every judged port within 5 ps of the routed layout or explained, LEF pins and obstructions as in the layout
   make signoff-1.0: failed parts: signoff
   RELEASE CHECKSUMS PASS: release 1.0 in /var/cache/txs-r20-build, every file equal to the table

``make signoff-1.1`` (first run, after ``make signoff-1.0`` in the same clone): the sign-off
command ended with ``SIGNOFF FAIL txs-eco``, 30 checks passed and ``lock`` failed for the same
locked file, and releases 1.0 and 1.1 in that build folder compared equal to the table. The
machine that held the build was replaced before the target's later parts (own checks, power,
self-tests, reason run and hand-off) had been read, and its log went with it. A second run from
the same commit, in the clone of ``make signoff-1.2`` below, was stopped in its sign-off command
together with another run that was being stopped; a third, in a clone of its own, was stopped in
its sign-off command when its build machine was replaced again.

``make signoff-1.1`` (fourth run, 1 h 22 min for the target, from a fresh clone of 91271a6 in an
empty build folder on the machine of run record r24; ``make final``, ``make eco-sources`` and
``make eco`` ran in that clone first, beside the runs of run record r24, and the target itself
started once ``make signoff-1.3`` of that record had ended, so that no two sign-off commands
overlapped):

.. code-block:: text

   ECO BASE PASS: the rebuilt layout is release 1.0's
   ECO STAGE PASS: setup SS +22.6 ps and hold FF +8.9 ps against bars of +20.8 and +7.0 ps, every
     unchanged net of 1.0 held
   SIGNOFF FAIL txs-eco (not signed off): 30 passed; failed: lock; not applicable: antenna, rebuilt, levels
         fail files: 1 of 34 locked files are missing or changed: signoff/txs_dense.limits.toml
   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share clock-tree scan-shift
   ECO SELFTEST PASS: 3 planted cells undone, ending at setup SS +17.8 ps and hold FF +9.1 ps
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest gated-flops-selftest
     vt-share-selftest power-selftest clock-tree-selftest eco-route-selftest scan-shift-selftest
   POWER RATIO PASS: idle 0.8% (at most 15%), quarter load 23.6% (at most 40%)
   ECO POWER: full          87.34              120.09   87.34, 120.09
   ECO POWER: quarter       20.64               29.35   20.64, 29.35
   ECO POWER: idle           0.74                1.64   0.74, 1.64
   ECO POWER: held           0.48                1.38   standard cells 0.54% of full load (at most 15.0%)
   ECO POWER PASS: every run within 1% of release 1.0 or lower, and the held beat within the idle bound
   HANDOFF PASS: 9 views, commit 91271a6, MANIFEST.txt in build/handoff
   HANDOFF CHECK PASS: every judged port within 5 ps of the routed layout or explained, LEF pins and
     obstructions as in the layout
   make signoff-1.1: failed parts: signoff

Two failing lines in that log are expected ones: ``ECO STAGE FAIL: hold FF -7.5 ps`` is the
self-test's planted hold buffer taken out, which must fail, and ``GATING FAIL: 4 failures`` is the
reason run's clock-gating bench on release 1.0's RTL, where a beat held on the port keeps the
queue's unit gate open (release 1.1's reason); the target ignores that bench's status by design
and measures the held run after it. Every check of the sign-off command but ``lock`` passed (``frozen`` 7 of 7, ``faults`` 3 of
3, ``record`` 19 of 19). The table's comparison, which release 1.3's commit does not hold, was
run on that build folder afterwards with the script of release 1.4's commit:

.. code-block:: text

   RELEASE CHECKSUMS PASS: releases 1.0, 1.1 in build, every file equal to the table

``make signoff-1.2`` (2 h 9 min, from its own fresh clone of 91271a6 in an empty build folder,
while the release run of run record r23 shared the machine for its whole length):

.. code-block:: text

   ECO BASE PASS: the rebuilt layout is release 1.0's
   SIGNOFF FAIL txs_1200 (not signed off): 30 passed; failed: lock; not applicable: antenna, rebuilt, levels
         fail files: 1 of 34 locked files are missing or changed: signoff/txs_dense.limits.toml
   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share clock-tree scan-shift
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest gated-flops-selftest
     vt-share-selftest power-selftest clock-tree-selftest eco-route-selftest scan-shift-selftest
   POWER RATIO PASS: idle 0.8% (at most 15%), quarter load 23.4% (at most 40%)
   POWER BUDGET PASS: 102.74 mW at full load, 1.06 mW below the budget of at most 103.8 mW
   SLVT SELFTEST PASS: 2 planted cells given back, ending at setup SS +8.9 ps and hold FF +9.6 ps
   HANDOFF PASS: 9 views, commit 91271a6, MANIFEST.txt in build/grade/handoff
   HANDOFF CHECK PASS: every judged port within 5 ps of the routed layout or explained, LEF pins and
     obstructions as in the layout
   make signoff-1.2: failed parts: signoff
   RELEASE CHECKSUMS PASS: releases 1.0, 1.2 in /var/cache/txs-r26-build, every file equal to the table

Every check of the sign-off command but ``lock`` passed (``frozen`` 4 of 4 against the rebuilt
1.0 DEF, ``faults`` 3 of 3, ``record`` 19 of 19), and the figures of the grade's own checks and
power are those of run record r13 (power 102.74 mW at full load, idle 0.8% and quarter load 23.4%
of it).
