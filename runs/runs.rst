Runs
====

Each row is one run of the flow; the record named in the last column gives the paths or report
lines, the diagnosis and what followed. Slack is at the slow corner with 5% derates: ideal clocks
and placement parasitics up to placement, the built tree and extracted parasitics after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - r1
     - 0511aac
     - placement
     - -102.9
     - -59,582
     - not timed
     - not routed
     - not routed
     - 92,769 synthesized
     - 12,627 synthesized
     - r1_first_placement
   * - r2
     - 0e82424
     - placement
     - -77.8
     - -2,709
     - not timed
     - not routed
     - not routed
     - 93,484 synthesized
     - 12,853 synthesized
     - r2_synthesis_margin
   * - r3
     - 0e82424 layout, later RTL
     - routed, sign-off run
     - +18.3 (flow's report)
     - 0
     - met in the flow's report
     - 0
     - 0
     - 100,143 placed
     - 14,409 placed
     - r3_first_route
   * - r4
     - d8839ba
     - routed, sign-off run, SIGNOFF PASS
     - +19.8
     - 0
     - +14.3
     - 0
     - 0
     - 108,082 placed
     - 15,168 placed
     - r4_signoff_pass
   * - r5
     - a9aecda
     - clean make signoff, SIGNOFF PASS
     - +19.8
     - 0
     - +14.3
     - 0
     - 0
     - 108,082 placed
     - 15,168 placed
     - r5_clean_signoff
   * - r6
     - df191d1
     - routed, whole sign-off run, all checks pass but the record
     - +20.3
     - 0
     - +10.0
     - 0
     - 0
     - 107,938 placed
     - 15,093 placed
     - r6_frozen_rtl
   * - r7
     - db94c23
     - routed, whole sign-off run, all checks pass but structure (configuration, then fixed)
     - +22.8
     - 0
     - +9.0
     - 0
     - 0
     - 106,650 placed
     - 15,128 placed
     - r7_scan_and_clock_tree
   * - r8
     - c237996
     - clean make signoff, SIGNOFF PASS, own checks pass
     - +22.8
     - 0
     - +9.0
     - 0
     - 0
     - 106,643 placed
     - 15,128 placed
     - r8_clean_signoff
   * - r9
     - 14dc256
     - release 1.0: clean make signoff with the release bars, SIGNOFF PASS, own checks and hand-off read-back pass
     - +22.8
     - 0
     - +9.0
     - 0
     - 0
     - 106,643 placed
     - 15,128 placed
     - r9_release
   * - r10, reason
     - 94e4f5e
     - release 1.0 rebuilt; the held-beat case on the 1.0 RTL, which fails, and the held window's power
     - +22.8
     - 0
     - +9.0
     - 0
     - 0
     - 106,643 placed
     - 15,128 placed
     - r10_reason
   * - r10
     - 70add3c
     - release 1.1: clean make signoff with the ECO and the release bars, SIGNOFF PASS, own checks and hand-off read-back pass
     - +22.6
     - 0
     - +8.9
     - 0
     - 0
     - 107,267 placed
     - 15,207 placed
     - r10_release
   * - r11, first placement
     - 257e765
     - release 1.2: the grade's first placements at 833 ps, with the swap and the recoveries, and the routed runs that set the synthesis margin and the recoveries
     - -19.9 before the swap, -2.0 after (ideal clocks)
     - -244.6 before, -2.2 after
     - +9.6 (flow's estimate, routed)
     - 0
     - 0
     - 102,699 placed before the tree, 96,787 synthesized
     - 17,168 synthesized
     - r11_grade_first_placement
   * - r12
     - 7b6fdca
     - release 1.1 again: make signoff-1.1 from a fresh clone after release 1.2 changed shared files, SIGNOFF PASS and every part passed, same layout as r10
     - +22.6
     - 0
     - +8.9
     - 0
     - 0
     - 107,267 placed
     - 15,207 placed
     - r12_release_1_1_again
   * - r13
     - b9723de
     - release 1.2: clean make signoff of the 1.2 GHz grade with the release bars, SIGNOFF PASS, own checks, power budget, swap self-test and hand-off read-back pass
     - +12.6
     - 0
     - +7.6
     - 0
     - 0
     - 107,923 placed
     - 15,528 placed
     - r13_grade_release
   * - r14
     - b9723de
     - release 1.1 again at release 1.2's commit: make signoff-1.1 from a fresh clone, SIGNOFF PASS and every part passed, same layout as r10
     - +22.6
     - 0
     - +8.9
     - 0
     - 0
     - 107,267 placed
     - 15,207 placed
     - r14_release_1_1_at_1_2
