TXS design review
=================

The design plan was checked against the requirements before any RTL was written, by working
concrete cases through it step by step and recomputing its budgets. Each row gives a case
that failed (or, in the two rows marked no fault, a case that was worked and found sound),
its severity, the correction made to the plan, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Gated registers reset synchronously, and their gates open only on a registered
       enable. During an AXI reset no write is decoded, so the gate of ``CTRL`` stays shut
       and ``ENABLE`` keeps its old value, or X after power-up. ``resid_ready`` is then
       unknown after the reset.
     - Serious
     - Every clock-gate enable includes its domain's reset.
     - The project's four-state reset simulation, in which no control output may be
       unknown after reset. Bench run ``test=reset_axi`` with ``ENABLE`` = 1 before the
       reset.
   * - R2
     - Firmware writes the DC step at AXI cycle 0, the AC step at cycle 3 and ``ENABLE`` at
       cycle 6. The divider needs at least 17 cycles a reciprocal. The AC write either
       restarts it and loses the DC reciprocal, or the first block reaches the quantizer at
       about cycle 29, before the AC reciprocal is ready at cycle 34.
     - Moderate
     - ``AWREADY`` stays low while the divider runs, so no later write can overtake it.
     - ``test=axi`` with back-to-back step writes followed at once by a set switch,
       results bit-exact.
   * - R3
     - ``axi_rst_n`` falls 300 ps before an edge at which ``AWVALID`` and a registered
       ``AWREADY`` are high. The address is taken during the reset and the master waits
       for ``BVALID`` forever. ``resid_ready`` and ``result_valid`` have the same window.
       Also, an AXI reset after beat 10 of a block leaves ``resid_ready`` high for beats 11
       to 32 while the core is flushed.
     - Serious
     - Ready and valid outputs are ANDed with the asynchronously asserted synchronizer
       outputs. A block cut by a reset is dropped, and the next beat starts a new block.
     - ``test=reset_core`` and ``test=reset_axi`` with resets in mid-transfer and
       mid-block. They check that no transfer completes in reset and that an access in the
       first cycle after it is accepted.
   * - R4
     - A framing flag of one ``clk`` cycle, launched at an edge that ``axi_clk`` shares, is
       gone before the next ``axi_clk`` edge, and a sticky bit in the AXI domain misses it.
       A one-cycle clear from the AXI side is seen twice by the core. Timing analysis passes
       both.
     - Moderate
     - Sticky bits and counters live in the core domain and are read as levels. No
       one-cycle pulse crosses between the domains, and commands to the core are register
       bits or toggles.
     - ``test=framing`` with framing errors on both ``axi_clk`` phases. An assertion that
       every command from the AXI side to the core is a level.
   * - R5
     - A flat residual of 400 gives a 16x16 DC coefficient of 51,200, clipped to 32,767 by
       the 16-bit intermediates, while 4x4 stays exact. Costs then no longer compare across
       sizes. The ``DCT_DCT`` DC clips from a flat 256 at 16x16 and from 512 at 8x8.
     - Moderate
     - A transform block with any saturated value costs the 40-bit maximum, and the
       result's ``saturated`` flag is set.
     - ``test=extremes`` with flat blocks of 255, 256, 511, 512 and 1023 of both signs,
       bit-exact against the model.
   * - O1
     - The reference encoder transforms columns first. For a 4x4 ``ADST_DCT`` block with
       only x[0][1] = 1, coefficient (3, 0) is 1 columns first and 2 rows first. The
       16-point row transform also uses ``cos_bit`` 12, not 13.
     - Moderate
     - Rows first, as the requirements order them, written into the interface
       specification and the model, with ``cos_bit`` per size and direction from the
       reference.
     - Model self-test (``txs_model_test``) with figures typed in from the reference for
       each network. The bench bit-exact against the model.
   * - O2
     - A transpose row write fills half of each 64-bit word. Without a bit write mask every
       odd row would overwrite an even row, and a mask that exists only in a simulation
       model would not match the macro.
     - No fault
     - The kit's LEF and Liberty of ``fakeregfile_64x64`` carry a 64-bit write mask, and
       the project's macro model implements it.
     - Sign-off's macros check (LEF, Liberty and model agree on pins). The bench through
       the transpose.
   * - O3
     - Steps, lambda and the cost table change every frame but could be written only with
       ``ENABLE`` = 0 and the unit idle. About 66 register writes, the divider and the drain
       put about 580 cycles between blocks at each frame boundary, against the 384-cycle
       slot.
     - Serious
     - Two configuration sets. Each block takes the set selected at its first beat and
       carries its index, and firmware loads the other set while the frame finishes.
     - ``test=random`` with set switches at frame boundaries at full load, interval still
       within 384 cycles.
   * - O4
     - The parent was compared with its children plus the split flag cost, but carried no
       no-split cost. With a split cost of 165, a no-split cost of 1,189, lambda 1
       (``LAMBDA`` = 16), a parent of 9,000 and children of 8,900, the plan kept the parent
       (9,000 against 9,065) where the right comparison (10,189 against 9,065) splits. A
       kept parent's total was also 1,189 too low.
     - Serious
     - At 16x16 and 8x8 the parent includes its no-split cost and the children's sum the
       split cost, in the comparison and in the total.
     - Model self-test with this case. ``test=extremes`` with cost tables that favour each
       choice.
   * - O5
     - At ``LANES`` = 12 the networks still deliver eight coefficients a cycle, four lanes
       idle and a block still takes 320 cycles.
     - Minor
     - The organization is stated for ``LANES`` = 8. A wider ``LANES`` needs wider networks
       and is designed only if the first synthesis calls for it.
     - Per-unit cell table in the design plan, section Size.
   * - B1
     - Counted network by network at about 200 cells a ``half_btf``, each transform needs
       21,000 to 30,000 cells, the quantizer 10,000 and the hold buffers on the macro
       inputs about 1,800. That is 66,000 to 84,000 cells against the planned 50,000.
     - Serious
     - Networks that never run together use the same logic. Cells are counted per unit,
       and at ``LANES`` = 8 the planned size and outline are corrected rather than
       function cut.
     - Per-unit cell table at the first synthesis (design plan, section Size: 91,556 cells
       at ``LANES`` = 8). Utilization and outline derived at RTL freeze.
   * - B2
     - With about 880 ungated flops and 170 group gates on free-running taps, idle takes
       about 2,350 fJ a cycle against 13,500 to 16,600 fJ at full load. With skew padding
       and an input register that captures every cycle this is 17% to 21% of full load,
       against 15%.
     - Serious
     - Two levels of gating, with a unit gate driving each tree tap and group gates below
       it. The input register is gated by ``resid_valid``. Only the synchronizers,
       unit-gate enables and admission state are ungated.
     - The project's power script on the routed database with the three power runs (run r4:
       idle 0.6% and quarter load 23.5% of full load), and the gated-flop share (99.9%).
   * - B3
     - Interval and latency came from different schedules. Starting block n+1 as soon as a
       buffer frees gives it about 480 cycles of latency, 32 under 512. With no overlap the
       interval is about 364 cycles.
     - Moderate
     - One schedule for both. Block n+1 is first read no earlier than it needs to be to
       keep the column transform busy, when at most 47 column beats are still owed to
       earlier blocks. The tail is budgeted at 24 cycles. The design plan, section
       Schedule, expects 320 cycles of interval and about 404 of latency.
     - Bench figures ``block_interval_cycles`` and ``result_latency_cycles`` against the
       specification's 384 and 512.
   * - B4
     - If the output budget counted from the clock pin, the 290 to 350 ps insertion delay
       would leave ``resid_ready`` 3 to 58 ps for its route.
     - No fault
     - Port budgets count from the mean clock arrival at the registers, so the insertion
       cancels. Port registers are clocked within 5% of the period of that mean.
     - Sign-off's sdc, slack and clocks checks on the port paths.

None of the bench runs, model self-tests, scripts or sign-off checks named in the table had
been run when the plan was corrected. Since then every one of them has run and passed, the
layout checks and the scan shift simulation on run r7.

Second review
-------------

A second reading of the plan against the requirements, after run r5, gave two cases. Both were
run on the design as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The core streams with ``resid_valid`` and ``resid_ready`` high, and ``axi_rst_n``
       alone falls just before a ``clk`` edge. The synchronizer cleared asynchronously, and
       ``resid_ready`` fell through its AND gate inside the setup window of the residual
       source, which is not in reset. No timing check sees this edge, because it has no
       clocked launch. ``result_valid`` and the AXI handshakes had the same exposure.
     - Serious
     - Both synchronizers pass the assertion as well as the release through their two
       flops, so ports, synchronous resets and clock-gate enables enter reset on one clock
       edge, the second after the reset input falls.
     - Bench runs ``test=reset_core`` and ``test=reset_axi``: every port output may change
       only in the settling time after a rising edge of its own clock, a reset input falls
       100 ps before an edge in mid-traffic, and handshakes up to the synchronized edge are
       counted. On the old synchronizer the run failed (``resid_ready changed 0.471 ns after
       a rising edge of its clock``); it passes now.
   * - S2
     - ``rst_n`` alone is pulsed after beat 16 of a block, and the source, not in reset,
       sends beats 17 to 32. Whether that fragment returns a result, and whether it uses up
       a block number, decides how a user pairs results with blocks.
     - Moderate
     - No change. The interface specification, section Framing, already gives the outcome:
       an early ``resid_last`` drops the fragment with no result and uses up its block
       number, and a late one returns a flagged result and discards beats up to the next
       ``resid_last``. Both set the sticky ``STATUS.FRAMING``.
     - Bench run ``test=reset_core`` (the fragment after the reset gives no result, the next
       block is numbered 1, ``FRAMING`` is set and cleared by a write of 1) and
       ``test=framing`` for early and late ``resid_last``.

Clock structure of run r7
-------------------------

The clock structure of run r7 changed the plan: each unit gate is copied to every tap that it
feeds, group gates near several taps are copied likewise, and the tree's gates are ICGx4 and
ICGx2 LVT cells. The change was reviewed in the same way, by working cases through it on the
netlist, timing reports and simulations of r7.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan said that every unit-gate enable is computed one cycle ahead. Only the
       transform engine's is. The queue's comes from ``resid_valid`` at the port and now
       reaches six gate copies spread over 120 um, and the AXI slave's comes from the AXI
       valids.
     - Minor
     - The plan's power section now says how each enable is formed. No design change: every
       gating check is met, the worst on a copy by 112 ps at SS (``resid_valid`` to the
       queue's copies).
     - Sign-off ``slack``, which checks the enable of all 645 clock gates at every corner.
   * - C2
     - The plan gave the latest register's clock at 335.8 ps. That sink is a macro clock pin,
       whose figure rests on a typical-only view. The latest register is at 331.2 ps.
     - Minor
     - The plan's text now separates registers from macro clock pins.
     - ``make clock-tree``, which marks macro figures as estimates.
   * - C3
     - Copies of one gate could disagree: a different enable or test enable, a copy latching
       a late enable, skew between copies on a register-to-register path, a copy left out of
       reset or scan shift.
     - No fault
     - None needed. All 94 copies trace to their original's enable and test enable, every
       gating check meets setup and hold, the worst setup path of the design crosses two
       copies of one gate with 12.3 ps of skew and 22.8 ps of slack, and the worst hold
       across copies is 12.8 ps at FF.
     - Sign-off ``equiv`` (gates as register enables), ``gatesim`` on the final netlist,
       ``make scan-shift`` with its clock-gate fault, sign-off ``slack``.

Review of the signed-off block
------------------------------

A review of what had landed at the signed-off commit of run r8 gave four cases. Each was
worked on the RTL, the bench, the flow scripts and the reports of that run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The power intent had no test. The mutation run left two survivors that hold a clock-gate
       enable high: the queue's unit gate (``txs_queue``, enable stuck at 1) and a group gate
       of one quantizer lane (``txs_quantizer``, stage 3 valid stuck at 1). An RTL change
       that keeps a unit's clock running at idle passed every run, while idle power rose
       several-fold, and only the power script outside CI would notice.
     - Serious
     - The interface specification, section Clock gating at idle, now gives for each unit the
       core cycle after draining from which every enable of the unit is low, and after each
       reset alone, and states that no gated clock has a rising edge at idle. No design
       change: every unit meets its bound and no gated clock toggles at idle.
     - ``make gating``, in the landing test: the project's clock-gating bench drives the ports
       through configuration, 3,000 idle cycles, four blocks at one per four slots and each
       reset alone, checks all 551 gate enables after 14 drain points and counts every gated
       clock's edges at idle (bound 0). The sign-off ``faults`` check plants each of the two
       survivors as a patch and sees ``make gating`` fail. The sign-off ``mutants`` check
       still lists both as survivors, because it counts only the sign-off bench, which by
       that command's rules drives and reads the ports alone, and a held enable changes no
       port.
   * - P2
     - The interface specification said that a block takes the configuration set that
       ``CTRL.SET`` selects when its first beat is accepted, but not when a ``CTRL`` write
       reaches the core. With firmware switching the set while the source holds a first beat
       on the port, the set that the block uses could not be predicted, and the same held for
       ``ENABLE`` against ``resid_ready``.
     - Moderate
     - The specification, section Registers, now counts ``clk`` edges from the edge that
       accepts the write: the residual port uses the old ``ENABLE`` and ``SET`` up to and
       including edge 4 and the new ones from edge 5. The write response is accepted at edge
       4 at the earliest, so a block started after it always uses the new values. No design
       change.
     - ``test=enable``: first beats at edges 3, 4, 5 and 6 after a set switch in both
       directions, with the address or the data handshake last, after ``ENABLE`` is cleared
       and after it is set, so each side of the window is tried on an ``axi_clk`` edge and
       between two. Every run also checks each block's set against the window and
       ``resid_ready`` at block boundaries. With the window moved to edge 4 or edge 6 the
       bench fails (``block 31 used set 1, expected set 0, with its first beat 4 clk edges
       after a CTRL write``).
   * - P3
     - The ECO stage after detailed routing sized up drivers that missed a slew or capacitance
       limit without timing hold, and hold at FF had 9.0 ps of margin. An upsized driver on
       a short path would speed it up at FF, and only a whole sign-off run would show the
       miss. The stage also timed without wires, since the extraction in that session does
       not reach the timer, so its slew and capacitance report saw no wire load.
     - Moderate
     - The stage now extracts the routed wires, writes them as SPEF and reads them for each
       corner, then records worst setup at SS and hold at FF for the design and for the paths
       through each candidate cell. After resizing and rerouting it times again, gives back
       the old cell to every resized cell whose paths miss hold against the 10 ps margin or
       miss setup, and stops the flow if the layout still misses. It prints what it measured
       and did on every run. It takes larger cells only from those the flow may use.
     - ``make eco-route-selftest``: on the routed layout it swaps three buffers of the worst
       FF hold path for fast LVT ones (hold +9.5 to -10.6 ps), and the stage undoes all
       three (hold back at +9.1 ps); with the margin switched off the stage keeps them and
       stops. On the closing run's layout the stage printed its figures and changed nothing
       (run record r9).
   * - P4
     - The README's picture was the placed layout of run r7, not the routed block that is
       handed off.
     - Minor
     - ``make readme-picture`` draws the routed layout from the final DEF: cells and macros,
       the M8 and M9 power mesh half transparent, and the clock trunks and H-trees on top.
     - The README's picture, drawn from the layout of the closing run.

Review of the release 1.1 ECO plan
----------------------------------

The plan for release 1.1 changes the signed-off layout by a functional ECO: the queue's unit
clock gate opens on an accepted beat instead of ``resid_valid`` alone, and spare cell groups
are added for later metal-only changes. The plan was reviewed against the requirements and
the released design by working concrete cases through it. Five cases failed. Each was fixed in
the plan before the ECO was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A fallback of the plan moved the queue's input register to a first-level gate of its
       own and left the port term out of the unit gate. The ``capture`` flops that raise
       ``beat_valid`` sit on the unit clock, so with the queue idle and ``ENABLE`` set no
       edge reached them, every accepted beat was overwritten and the block vanished
       without a result or a framing error. The moved register would also have been
       clocked about 70 ps early against the 47 ps rule for port registers.
     - Serious
     - The fallback is gone. The unit gate takes the accept condition
       (``resid_valid & resid_ready``), so it opens on the accepting edge itself, and the
       input register stays where it is.
     - ``test=quarter`` and the new ``test=held`` pass bit-exact on the patched RTL and on
       both netlists (sign-off ``bench`` and ``gatesim`` of the ECO configuration). The
       enable path's setup slack at SS is +112.4 ps on the 1.0 layout and +54.4 ps on the
       ECO layout (run record r10).
   * - E2
     - The filled base layout has no free site, and the stage's legalization moves every
       cell that is not locked, so the frozen placement and a goal of no cell moved or
       removed would fail by construction.
     - Serious
     - Every start cell is locked around legalization, and only the new cells and the
       spares move into sites freed of filler; the stage stops if any start cell moved.
       The sign-off command does not count removed or added fill as a change, so fillers
       need no exception. The seven swept gates of the old enable cone are excepted by
       name.
     - The ECO configuration's ``frozen`` check and its goals: ``cells_moved`` 0 and
       ``cells_removed`` exactly 7 (run record r10).
   * - E3
     - About fifty spare scan flops on no chain fail the project's scan coverage check,
       and the frozen clock tree counts an added flop.
     - Serious
     - ``spare_*`` cells are excepted in ``[frozen]`` with their reason, and the project's
       gated-flop and scan checks exempt them by name and print how many they exempted.
     - The own checks on the ECO layout pass with the exemption printed (51 spare flops).
       Their self-tests plant a scan flop with a tied clock: named ``extra_flop`` it fails
       the gated-flop share and the scan coverage, named ``spare_00_00_sdfh`` it passes
       with the exemption printed.
   * - E4
     - The sign-off function checks would still run the frozen 1.0 testbench and design,
       so the held-beat case would never run in sign-off, equivalence cannot show that the
       ports are unchanged, and the 1.0 planted fault rewrites the very line that the
       patch changes.
     - Serious
     - The ECO configuration has its own design description naming the patched RTL and
       testbench copies, and its own faults written against the patched copy, one of them
       reverting the accept term. The claim that the ports are unchanged rests on every
       1.0 run passing on the patched RTL and both netlists.
     - Sign-off ``bench`` and ``gatesim`` of the ECO configuration (eleven runs, the ten of
       1.0 and ``test=held``), and its ``faults`` check, in which the reverted term makes
       the clock-gating bench fail on the held-beat case.
   * - E5
     - The old ECO guard judged its own resizes against its own starting point, so it
       passed whatever the edit did, and an incremental route moves neighbouring wires and
       clock trunks, which had moved slack by up to 7 ps, enough to lose hold at +9.0 ps or
       the insertion margin.
     - Serious
     - Only the new and changed nets are routed, in a copy in which every other net near
       them is a fixed shape, and only their wiring goes back into the layout. The stage
       checks that every other net of 1.0 kept its wiring exactly, and fails when setup or
       hold is more than 2 ps below 1.0's sign-off figures (+22.8 ps, +9.0 ps), with its
       timing taken by the same extraction as sign-off's.
     - The stage's printed figures in run record r10 (115,679 nets held, 20 changed nets
       routed again). ``make eco-selftest`` takes the hold buffer out of 1.0's worst FF hold
       path and sees the stage fail on hold.

Review of the release 1.2 speed-grade plan
------------------------------------------

The plan for release 1.2, the 1.2 GHz speed grade (``txs_1200``: release 1.1's function in a new
layout at 833 ps, with release 1.0's outline, pins and pin order), was reviewed against the
requirements and the released design by working concrete cases through it. Five cases failed.
Each was fixed in the plan before the grade's flow was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The pin script sets only each pin's edge and the pin placer orders the pins by the
       cells they connect to. Synthesis at 833 ps, timing-driven placement and spare groups
       placed before placement move those cells, so residual and scan pins would land in
       other slots, the frozen pins and pin order would fail, and the grade would not drop
       into release 1.0's slot.
     - Serious
     - The grade runs no pin placer. ``flow/pins_query.tcl`` writes every signal pin of the
       rebuilt 1.0 layout (layer and box) to a table, and ``flow/pins_fixed.tcl`` places each
       port at that shape before the cells, FIRM, and stops on any port that the table and the
       netlist do not share. Each scan chain is stitched by location and started at the end
       nearer its fixed ``scan_in`` pin.
     - The sign-off command's ``frozen`` check on ``txs_1200`` against the rebuilt 1.0 DEF:
       ports, pins, pin order and outline kept.
   * - G2
     - The shared constraints held the 424, 377 and 850 ps port delays and the 943 ps reset
       bound, so grade mode files that set only the periods would fail the command's ``sdc``
       check on the reset bound and close the grade against 1.0's port budgets.
     - Serious
     - The mode file sets the port delays and the reset bound as it sets the periods:
       424, 377, 850 and 943 ps in release 1.0's files, exactly 375, 333, 751 and 833 ps in
       the grade's (``constraints/txs_1200_*.sdc``).
     - The 1.0 rebuild check against run record r9 (``make eco-base``): the rebuilt netlist,
       LEF and SPEF equal release 1.0's. The command's ``sdc`` and ``slack`` checks on
       ``txs_1200``.
   * - G3
     - The plan put SLVT's cost in leakage. At TT an SLVT cell takes 1.2 to 1.5 times LVT's
       energy a transition, and release 1.1's netlist at 833 ps already draws about 98.9 mW
       of the 103.8 mW budget, so a swap judged by the idle figure could spend the whole
       full-load budget unseen.
     - Serious
     - The swap prints, each round, the cells it changed, the SLVT share and the standard-cell
       power at full load at TT from the workload run's activity, and stops before 27% of the
       logic cells (one point under the limit for what the tree and repairs add) or 103.8 mW;
       a round that passes the power bar is given back. The grade's power run judges the
       full-load figure against 103.8 mW (``scripts/power_budget.py``).
     - The swap's printed lines in run record r11; ``make grade-power`` with the budget check
       and its self-test, in the release run.
   * - G4
     - Spare groups present before the scan stitch hold scan flops whose clocks are tied, and
       the stitch stopped on a scan flop without a clock, so the first grade run would end at
       placement.
     - Moderate
     - The stitch passes over ``spare_*`` flops by name and prints how many. The spare groups
       (``flow/spare_groups.tcl``) go in after the taps, fixed, on no clock tree or chain.
       Release 1.0 has no spares, and its rebuild equals run r9's.
     - The grade's placement with 51 groups of 12 cells and the stitch's line "51 spare flops
       passed over"; the own scan and gated-flop checks printing the 51 exempted flops.
   * - G5
     - A swap on the routed database after the last hold repair shortens every hold path
       through a swapped launch flop or gate (a planted launch flop and its path went from
       +9.6 ps to -9.3 ps at FF), and a script that only prints what it changed would leave
       hold failing at sign-off.
     - Moderate
     - The routed swap (``flow/slvt_swap_routed.tcl``) runs behind release 1.0's routing ECO
       and under its guard: hold at FF with extracted wires through every swapped cell, any
       swap that leaves less than the 10 ps margin given back, and the stage fails if the
       layout then misses setup or hold. The clock tree's cells are LVT, chosen in the tree
       step's buffer list before hold repair, and no swap touches a cell that drives the
       clock network.
     - ``make grade-swap-selftest``: the cells of the worst FF hold path planted as SLVT are
       given back, or the stage fails. The command's hold check at FF on ``txs_1200``.

Review of the release 1.3 low-power plan
----------------------------------------

The plan for release 1.3, the low-power revision of the 1.06 GHz part (``txs_lp``: release 1.1's
function with a gate on every memory clock port, in a new layout at 943 ps in release 1.0's
outline, pins and pin order), was reviewed against the requirements and the released design by
working concrete cases through it. The per-cycle memory energies, the transpose write share and
the node-cost file's accesses were recomputed and found right; the transpose read ports' saving
and the SRAMs' were corrected, and the total target was set at 12% on the corrected count. Three
cases failed, and each was fixed in the plan before the revision's flow was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A gate where the macro's clock buffer stands is slower than that buffer (a BUFx16f LVT
       of about 47 ps at SS, driving both pins of a register file). An ICGx2 at one pin takes
       about 97 ps and an ICGx4 about 65 ps, and clock gates are barred from repair, so release
       1.1's latest macro clock pin (334.9 ps) would land at 352 to 385 ps, past the 350 ps
       insertion and 80 ps skew targets. At FF the gate is about 19 ps later than the buffer,
       which would take the +8.9 ps hold path into a register file's ``waddr_in`` to about
       -10 ps. The clock tree step also hung a new buffer behind any macro clock net it found
       unbuffered, which adds the level back, and it would have taken the memory gates, which
       sit on a unit gate's net, for group gates and swapped them to ICGx2.
     - Serious
     - One gate a clock pin, ICGx8DC LVT (about 40 ps at SS), in the macro buffer's place. The
       tree step (``flow/cts_before.tcl``) takes every gate whose output drives only macro
       clock pins off the tree before the tree is built and swaps it to ICGx8DC LVT;
       ``flow/cts_after.tcl`` hangs it beside its pin on the earliest net of its unit gate's
       tree within reach, with no buffer behind it, and balances the macro branches ahead of the
       gates. Hold repair runs after the tree with the gates in place.
     - The project's clock-tree check over every register and macro clock pin at SS (at most
       350 ps, skew at most 80 ps), and the command's ``clocks``, ``goals`` and ``slack``
       checks on ``txs_lp``, hold at FF included.
   * - L2
     - The plan gave every gate a registered enable. Three of the twelve ports sample an enable
       formed within the cycle: each SRAM's read-or-write select (from the sequencer's row start
       and the write buffer) and the node-cost file's read enable with its read-during-write
       term. A registered copy opens the gate a cycle late, so a node's cost read in cycle N
       gets its edge in N+1 and the combiner compares against the previous block's entry. Kept
       combinational, these enables end at a latch clocked one gate delay before the macro pin,
       a setup path the plan did not list.
     - Moderate
     - Each gate takes the very signal its port samples (``eco/txs_1_3.patch`` gates inside the
       memory wrappers, on ``read_enable``, ``write_enable`` and ``enable``). All twelve enables
       are timed at SS against the gate's own clock pin and listed beside the queue gate's
       enable.
     - Every run of the locked testbench bit-exact on the patched RTL and on the revision's
       netlists (the command's ``bench`` and ``gatesim`` checks); the memory clock check over
       every bench run, which fails on a registered enable (planted fault
       ``lp_memory_access_dropped``); the twelve enable slacks in run records r15 and r19.
   * - L3
     - The plan's 2% standard-cell target had no measure that reaches it. The memory gates
       change the standard cells by about 0.1 mW, and the size and threshold recoveries gave
       1.1 and 0.5 mW at 833 ps, about 1.4 mW or 1.6% at 943 ps; 2% would have needed about
       34,000 of release 1.1's 42,920 LVT cells moved to RVT.
     - Moderate
     - The standard-cell target is 1%, from the measured yield of the same scripts; the total
       target rests on the corrected memory count.
     - The power runs of the revision against release 1.1's layout measured the same way
       (``make lp-baseline``, ``make lp-power``, ``scripts/lp_power_judge.py`` with its
       self-test).

Review of the release 1.4 compact-derivative plan
-------------------------------------------------

The plan for release 1.4, the compact derivative of the low-power part (``txs_dense``: release
1.3's function and sources in a smaller 1.6:1 outline at 943 ps), was reviewed against the
requirements and the released design by working concrete cases through it. The outlines at 62,
65 and 68% were recomputed and found right, as were the pin spacing on the shorter edges, the
macro fit, the IR drop scaled from release 1.3, the trunk and H-tree, the spares and the scan
stitch. Four cases failed, and each was fixed in the plan before the derivative's flow was
written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The selection rule could not see what density costs. Release 1.3 filled 52.5% of its rows
       after the tree, hold and repair cells, 7.8% over its synthesized area, so the 68% outline
       would fill about 72% of its rows, yet global-route overflow and average track use would
       pass it and the choice was fixed before detailed routing. The utilization check counted
       the macro halos as free and took its targets from release 1.0's configuration, so it
       would have failed every trial, and no fallback was named.
     - Serious
     - Density is measured over the rows, and the placement density is set from the row area,
       the measured growth and 10 points of headroom. The outline is fixed from release 1.3's
       netlist. Each trial has its own pin plan, spares and chains, is routed in detail and timed
       by the sign-off command's checks, and its idle power is measured; the densest with no
       routing violation, timing met and idle within its bar is taken, in the order 68, 65, 62%.
     - Run record r21 (row fill, overflow, congestion map, routing violations, slack and idle of
       each trial, and the choice); the utilization check reads the level's own configuration,
       reports row fill and fails on a configuration copy with a wrong starting utilization and
       on a row fill over the density (``make utilization-selftest``).
   * - D2
     - The idle bar stands only 0.042 mW over release 1.3, while layouts in one outline moved the
       residual input logic's idle power from 0.197 to 0.358 mW. The derivative moves all 131
       residual pins, shrinks the input strip and rebuilds the tree, and idle was in no selection
       criterion.
     - Moderate
     - Idle power is measured on each trial and is part of the choice. The pin plan keeps the
       residual pins at their distance from the north edge and the queue SRAMs, and the first
       cell behind a residual input that lands more than 40 um from its pin after global
       placement moves beside the other input registers at its pin's height.
     - Idle total and residual wire length of each trial in run record r21; the residual wire
       check against release 1.3's layout (``make residual-wires`` and its self-test); the power
       judge against the bar with its self-test (``make dense-power-judge-selftest``).
   * - D3
     - The rebuild check had nothing to compare with: only release 1.0's record held header-less
       checksums, and the earlier releases' sign-off targets had not run since release 1.3
       changed the clock-tree scripts. The derivative's power would have been judged against a
       rebuilt release 1.3 layout that nothing tied to run r19.
     - Moderate
     - Releases 1.1 to 1.3 are rebuilt from fresh clones of their release commits, and the
       header-less checksums of every release's netlist, DEF and SPEF go into a generated table.
       The earlier releases' sign-off targets run from a fresh clone of release 1.3's commit and
       are compared with it. The rebuild check and the power reference read the table.
     - ``runs/release_checksums.csv`` with ``scripts/release_checksums.py``; run record r20;
       ``make rebuild-check`` and its self-test on planted differences; ``make lp-reference``,
       which measures release 1.3's layout only when it matches its entry.
   * - D4
     - The transpose column is 112 to 115 um as placed and up to 119 um with its halos, and the
       macro script centred it as if it were 112 um tall, leaving fewer rows above its halo than
       the plan promised.
     - Minor
     - The column is stated as at most 119 um with its halos and is centred on its placed height
       (``flow/macro_place_dense.tcl`` stacks it, measures it and stacks it again).
     - The floorplan check on each trial's and the release's layout (column height with halos
       at most 119 um, centre within one row of the core's), with planted faults in its
       self-test.

