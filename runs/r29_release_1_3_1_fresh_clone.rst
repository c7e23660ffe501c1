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

When this record was written, the target was still running its later parts: the own checks'
self-tests, the memory gates' figures, the memory clock check and its self-test, the power
against release 1.1 and its self-test, and the 1.3.1 hand-off views with their read-back. Their
results are not given here. The read-back in this clone uses commit 6467b45's list of explained
differences, which names release 1.3's differences, not release 1.3.1's (run record r28), so it is
expected to fail there; the list that the development build's read-back passed with is in commit
a0810b6.
