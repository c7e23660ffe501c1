r29: release 1.3.1 from a fresh clone
=====================================

``make signoff-1.3.1`` ran from a fresh clone of commit cf378fb in a folder beside the project,
with ``build/`` a link to an empty folder and only ``PATH`` in the environment, on 15 cores shared
with run record r28's builds and the landing test. The clone first built release 1.0's and 1.1's
layouts, release 1.1's baseline and release 1.3.1's layout one target at a time, then was brought
to commit 6467b45, which adds only the record of ``signoff/txs_lp.toml``'s figures
(``runs/signoff.csv``), and ran the target. The target wrote the copies again and so built the
revision's layout again; its DEF came out byte-identical to run record r28's layout B (MD5
b6b9b24a6d57c1b9165a61361e847313), and release 1.0's DEF to the development build's.

.. code-block:: text

   SIGNOFF PASS txs_lp: 31 passed; not applicable: antenna, rebuilt, levels
   figures: setup_slack_ns=0.011206 hold_slack_ns=0.009786 power_mw=61.14 timed_endpoints=71438
     synth_cells=90116 cell_area_um2=14737 wire_length_um=5.0265e+05
   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share
     clock-tree scan-shift

The sign-off command ran with the release bars, its ``record`` check comparing the run with the
figures that run record r28 wrote.

The parts after the command, in the target's order, up to the time this record was written:

.. code-block:: text

   CHECKS PASS on the final layout: xcheck check-floorplan utilization gated-flops vt-share
     clock-tree scan-shift
   CHECKS SELFTEST PASS: xcheck-selftest check-floorplan-selftest utilization-selftest
     gated-flops-selftest vt-share-selftest power-selftest clock-tree-selftest eco-route-selftest
     scan-shift-selftest
   MEMORY CLOCK PASS: 12 ports over 11 runs, 449739 accesses in 951210 wrapper clock cycles
   SELFTEST PASS: the clean copy passed and lp_memory_gate_held lp_memory_access_dropped failed
     of their own kind
   POWER RATIO PASS: idle 0.9% (at most 15%), quarter load 23.6% (at most 40%)
   LP POWER PASS
   SELFTEST PASS (power chain on the layout's logs, and the judge against release 1.1)
   HANDOFF PASS: 9 views, commit 6467b45, MANIFEST.txt in build/lp/handoff

The hand-off read-back then failed, as expected: it ran with commit 6467b45's list of explained
differences, which names release 1.3's, and found the same nine differences on the AXI
read-address path (for example ``s_axi_araddr[3]`` setup at SS, view 214.2 against routed 226.9
ps) that the development build's read-back found (run record r28); its self-test failed with it.
The list with which the development build's read-back and its self-test passed is in commit
a0810b6, after the clone's commit. The target ended ``make signoff-1.3.1: failed parts:
handoff-check handoff-check-selftest`` after 2 hours 34 minutes on the shared machine; the
read-back was not run again in the clone with the renewed list.

On the development build at commit c0e956c, the sign-off command with the release bars on
release 1.4.1's unchanged layout (``signoff run signoff/txs_dense.toml --release``) passed:
SIGNOFF PASS txs_dense, 31 checks passed.
