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
   * - r15
     - fd89d9c
     - placement and clock tree of the low-power revision, synthesis margins 60 and 30 ps
     - -22.1 (60 ps), -13.0 (30 ps)
     - -120.9, -59.5
     - not timed
     - not routed
     - not routed
     - 102,353 and 98,399 logic cells placed
     - 16,932 and 16,701 synthesized with macros
     - r15_lp_first_placement
   * - r16
     - f0f8814
     - release 1.1's layout measured again with the memory outputs' activity, and its breakdown
     - (release 1.1's)
     - 0
     - (release 1.1's)
     - 0
     - 0
     - 107,267 placed
     - 15,207 placed
     - r16_lp_baseline
   * - r17
     - f0f8814
     - the revision placed and routed at 60, 30, 0 and -30 ps of synthesis margin; power runs
     - +9.2, +7.8, +7.3, +8.5 (flow, routed)
     - 0
     - +8.9, +2.3, +9.5, +8.4 ps (flow)
     - 0
     - not checked
     - 96,277, 93,488, 89,658, 88,329 synthesized
     - 16,932, 16,701, 16,425, 16,264 synthesized with macros
     - r17_lp_synthesis_margin
   * - r18
     - bdf31ae
     - whole sign-off of the 0 ps layout: failed the RTL check on memory gates below tap copies; fixed
     - +13.6 (sign-off, before the fix)
     - 0
     - +9.1 ps (sign-off, before the fix)
     - 0
     - 0
     - 100,011 placed
     - 14,662 placed
     - r18_lp_rtl_check
   * - r19
     - 91271a6
     - release 1.3: clean make signoff of the low-power revision with the release bars, SIGNOFF PASS, own checks, memory clock check, power against release 1.1 and hand-off read-back pass
     - +9.8
     - 0
     - +10.1
     - 0
     - 0
     - 99,938 placed
     - 14,641 placed
     - r19_lp_release
   * - r20
     - 8e606bb
     - reference builds of releases 1.1 and 1.2 from their commits, the table of release checksums; make signoff-1.0, -1.1 and -1.2 from release 1.3's commit
     - (releases' own)
     - 0
     - (releases' own)
     - 0
     - 0
     - every layout equal to the table
     - (releases' own)
     - r20_release_references
   * - r21
     - 4c646ed
     - outline trials at 62, 65 and 68%, routed and timed by the sign-off command's timing checks
     - +11.0, +11.2, +13.3 (sign-off)
     - 0
     - +9.8, +9.3, +6.7 ps (sign-off)
     - 1, 19, 5 gcell edges after the repairs
     - 0
     - placed 94,903, 94,480, 94,493 logic cells
     - rows 64.4, 68.3, 72.3% full
     - r21_dense_outline_trials
   * - r22
     - 0de22a7
     - the chosen 65% outline, four routed runs to the derivative's layout
     - +7.9 (flow, run 4)
     - 0
     - +10.5 ps (flow, run 4)
     - 11 gcell edges after the repairs (run 4)
     - 0
     - 98,839 placed
     - 14,469 placed
     - r22_dense_chosen_outline
   * - r23
     - c03515b
     - release 1.4 from a fresh clone: make signoff, SIGNOFF PASS of txs_dense with the release bars
     - +10.2 (sign-off)
     - 0
     - +10.1 ps (sign-off)
     - 11 gcell edges after the repairs
     - 0
     - 98,839 placed
     - 14,469 placed
     - r23_dense_release
   * - r24
     - c03515b
     - make signoff-1.3 (SIGNOFF PASS of txs_lp with the release bars) and make rebuild-check, each from a fresh clone of release 1.4's commit
     - +9.8 (sign-off, release 1.3)
     - 0
     - +10.1 ps (sign-off, release 1.3)
     - (releases' own)
     - 0
     - every layout equal to the table
     - (releases' own)
     - r24_release_commit_reruns
   * - r25
     - ab245ea to d2b5a01
     - release 1.4.1's copy: four routed layouts of the derivative (A, B, C, E), whole sign-off runs on B and E, the landing test on the derivative
     - +7.8 (sign-off, E)
     - 0
     - +5.6 ps (sign-off, E)
     - not recorded
     - 0
     - 100,120 placed (E)
     - 14,565 placed (E)
     - r25_dense_repair
   * - r26
     - d2b5a01
     - release 1.4.1 from a fresh clone: make signoff, SIGNOFF PASS of txs_dense with the release bars; every part but the hand-off read-back and its self-test, which passed on df34b2d's script in the same build
     - +7.8 (sign-off)
     - 0
     - +5.6 ps (sign-off)
     - not recorded
     - 0
     - 100,120 placed
     - 14,565 placed
     - r26_dense_repair_release
   * - r27
     - df34b2d
     - release 1.4.1 from a fresh clone of its commit: make signoff, every part passed, SIGNOFF PASS of txs_dense with the release bars
     - +7.8 (sign-off)
     - 0
     - +5.6 ps (sign-off)
     - not recorded
     - 0
     - 100,120 placed
     - 14,565 placed
     - r27_dense_repair_release_commit
   * - r28
     - cf378fb
     - release 1.3.1 (txs_lp) in the development build: layouts A and B, SIGNOFF PASS of B (whole run with --record); own checks, power against release 1.1 and hand-off read-back passed
     - +11.2 (sign-off, B)
     - 0
     - +9.8 ps (sign-off, B)
     - not recorded
     - 0
     - 100,857 placed (B)
     - 14,737 (B)
     - r28_repaired_releases
   * - r28
     - cf378fb
     - release 1.2.1 (txs_1200) in the development build: layouts A to E, SIGNOFF PASS of C (whole run with --record); own checks and hand-off read-back passed, energy budget missed (105.01 against 103.8 mW)
     - +10.6 (sign-off, C)
     - 0
     - +6.4 ps (sign-off, C)
     - not recorded
     - 0
     - 106,505 placed (C)
     - 15,311 (C)
     - r28_repaired_releases
