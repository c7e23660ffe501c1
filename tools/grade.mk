# The 1.2 GHz speed grade (txs_1200, release 1.2.1): release 1.1's sources with the step-of-0 repair
# at 833 ps in a layout of its own, with release 1.0's outline, pins and pin order; the project's
# Makefile includes this file.
#   grade-sources   build/grade/src: rtl/, tb/, model/ and the interface specification with the
#                   release 1.1 patch applied, then each patch of GRADE_PATCHES (the step-of-0
#                   repair eco/txs_1_4_1.patch; empty for release 1.2, as rebuild-check builds it)
#   grade-pins      the signal pins of the rebuilt release 1.0 layout, as a table for the grade
#   grade-activity  the three bench runs at 833 ps on the grade's RTL, as activity tables
#   grade-place     gatesyn and the flow on laypnr to the placed grade, with its run record
#                   figures (make grade-place-figures)
#   grade-final     the routed grade, its DEF and picture

GRADE_DIR ?= build/grade
GRADE_SRC = $(GRADE_DIR)/src
GRADE_FLOW ?= $(GRADE_DIR)/flow
GRADE_PATCHES ?= eco/txs_1_4_1.patch
GRADE_PERIOD_NS = 0.833
# setup margin of synthesis beyond the layout's, as release 1.0's 60 ps unless set; 0 and 30 ps left
# release 1.2.1 with more power at full load, not less (run record r28)
GRADE_SYNTH_MARGIN ?= 60
GRADE_RTL = $(GRADE_SRC)/rtl/txs_pkg.sv $(filter-out $(GRADE_SRC)/rtl/txs_pkg.sv,$(wildcard $(GRADE_SRC)/rtl/*.sv))
GRADE_PIN_SOURCE ?= $(ORFS_RESULTS)/6_final.odb
GRADE_PIN_TABLE = $(GRADE_DIR)/pins_1_0.txt
GRADE_POWER ?= $(GRADE_DIR)/power
GRADE_ORFS_RESULTS = $(abspath $(GRADE_FLOW))/orfs/results/asap7/txs/base

# budgets of the SLVT swap: the specification's 28% of cells and 103.8 mW of standard cells at
# full load, each with a reserve for what follows the swap (see the plan, section Release 1.2)
GRADE_SLVT_SHARE_MAX ?= 27
GRADE_SLVT_POWER_MAX ?= 103.8
GRADE_SLVT_TARGET ?= 0
GRADE_SLVT_ROUNDS ?= 12
# recovery for the energy budget: cells with this much setup slack (ps) at SS, step by step, take a
# smaller drive at placement and RVT for LVT after routing, and go back below the margin
GRADE_SIZE_RECOVERY ?= 1
GRADE_SIZE_RECOVERY_STEPS ?= 150 100 75 50
GRADE_VT_RECOVERY_STEPS ?= 200 150 100 75 50 35 25
GRADE_RECOVERY_MARGIN ?= 10
# A macro's clock buffer is hung after the taps and gates are balanced, on the earliest net of its
# unit gate's tree whose driver is within reach of the macro's clock pin (flow/cts_after.tcl).
# Release 1.2.1's layout needs both; release 1.2 was built without them.
GRADE_MACRO_REACH_FROM_DRIVER ?= 1
GRADE_MACROS_AFTER_GATES ?= 1

# The copy is written whole on every call and moved into place only when every patch applied
# without fuzz.
.PHONY: grade-sources grade-pins grade-activity grade-synth grade-place grade-final
grade-sources:
	rm -rf $(GRADE_SRC) $(GRADE_SRC).part
	mkdir -p $(GRADE_SRC).part/doc
	cp -r rtl tb model $(GRADE_SRC).part/
	cp doc/interface.rst $(GRADE_SRC).part/doc/
	for patch in $(ECO_PATCH) $(GRADE_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC).part < $$patch > $(GRADE_DIR)/patch.log 2>&1 \
	    || { cat $(GRADE_DIR)/patch.log; echo "grade-sources: $$patch does not apply"; exit 1; }; \
	  ! grep -E "fuzz" $(GRADE_DIR)/patch.log \
	    || { echo "grade-sources: $$patch applies only with fuzz"; exit 1; }; \
	  echo "grade-sources: $$patch applied"; \
	done
	mv $(GRADE_SRC).part $(GRADE_SRC)

# pins by query in the rebuilt 1.0 layout
grade-pins: $(GRADE_PIN_TABLE)
$(GRADE_PIN_TABLE): $(GRADE_PIN_SOURCE) flow/pins_query.tcl
	mkdir -p $(GRADE_DIR)
	FLOW_DB=$(GRADE_PIN_SOURCE) FLOW_PIN_TABLE=$@.part laypnr -exit -no_splash flow/pins_query.tcl \
	  > $(GRADE_DIR)/pins_query.log 2>&1 || { tail -5 $(GRADE_DIR)/pins_query.log; exit 1; }
	mv $@.part $@
	grep "^Pins:" $(GRADE_DIR)/pins_query.log

# the flow of the grade, with what its hooks read in the environment
GRADE_FLOW_VARS = FLOW_BUILD=$(GRADE_FLOW) FLOW_CONFIG=flow/config_1200.mk SYNTH_SDC=constraints/txs_1200_layout.sdc \
  SYNTH_SETUP_MARGIN=$(GRADE_SYNTH_MARGIN) \
  TXS_RTL="$(GRADE_RTL)" EARLY_CONFIG=signoff/txs_1200.toml
GRADE_FLOW_ENV = TXS_PIN_TABLE=$(abspath $(GRADE_PIN_TABLE)) TXS_SLVT_ACTIVITY=$(abspath $(GRADE_POWER)/full.activity) \
  TXS_SLVT_SHARE_MAX=$(GRADE_SLVT_SHARE_MAX) TXS_SLVT_POWER_MAX=$(GRADE_SLVT_POWER_MAX) \
  TXS_SLVT_TARGET=$(GRADE_SLVT_TARGET) TXS_SLVT_ROUNDS=$(GRADE_SLVT_ROUNDS) \
  TXS_SIZE_RECOVERY=$(GRADE_SIZE_RECOVERY) TXS_SIZE_RECOVERY_STEPS="$(GRADE_SIZE_RECOVERY_STEPS)" \
  TXS_VT_RECOVERY_STEPS="$(GRADE_VT_RECOVERY_STEPS)" TXS_RECOVERY_MARGIN=$(GRADE_RECOVERY_MARGIN) \
  TXS_MACRO_REACH_FROM_DRIVER=$(GRADE_MACRO_REACH_FROM_DRIVER) TXS_MACROS_AFTER_GATES=$(GRADE_MACROS_AFTER_GATES)
GRADE_POWER_VARS = POWER_BUILD=$(GRADE_POWER) POWER_FLOW=$(GRADE_FLOW) POWER_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) \
  POWER_DEF=$(GRADE_FLOW)/txs_final.def POWER_SPEF=$(GRADE_ORFS_RESULTS)/6_final.spef \
  POWER_SDC=constraints/txs_1200_func.sdc

grade-synth:
	test -f $(GRADE_SRC)/rtl/txs.sv || { echo "grade-synth: no $(GRADE_SRC): make grade-sources"; exit 1; }
	$(MAKE) -j1 synth $(GRADE_FLOW_VARS)

grade-activity: grade-synth
	$(MAKE) -j3 $(GRADE_POWER)/full.activity $(GRADE_POWER)/quarter.activity $(GRADE_POWER)/idle.activity \
	  $(GRADE_POWER_VARS)

grade-place: grade-activity $(GRADE_PIN_TABLE)
	$(GRADE_FLOW_ENV) $(MAKE) -j1 place $(GRADE_FLOW_VARS)

grade-final: grade-place
	$(GRADE_FLOW_ENV) $(MAKE) -j1 final $(GRADE_FLOW_VARS)

# the clock-gating bench on the grade's copy, GATING PASS or a nonzero exit
.PHONY: grade-gating
grade-gating:
	$(call eco_gating,$(GRADE_SRC),grade_gating)

# the placed grade's figures for its run record: the placement and sizing with RVT and LVT before
# the recovery and the swap (3_4), then the legalized placement after them (3_place), and the
# swap's lines from the flow's log
.PHONY: grade-place-figures
grade-place-figures:
	for stage in 3_4_place_resized 3_place; do \
	  FLOW_DB=$(GRADE_ORFS_RESULTS)/$$stage.odb FLOW_SDC=constraints/txs_1200_func.sdc FLOW_VT="RVT LVT SLVT" \
	    FLOW_HOME=$(FLOW_HOME) laypnr -exit -no_splash -threads $(FLOW_THREADS) flow/place_figures.tcl \
	    > $(GRADE_DIR)/place_figures_$$stage.log 2>&1 || { tail -5 $(GRADE_DIR)/place_figures_$$stage.log; exit 1; }; \
	  echo "== $$stage"; grep "^PLACED" $(GRADE_DIR)/place_figures_$$stage.log; \
	done
	grep -h "^SLVT placed" $(GRADE_FLOW)/orfs/logs/asap7/txs/base/3_5_place_dp.log | grep -v " -> "

# The routed SLVT swap's self-test on the grade's routed database, by laypnr through the flow's run
# target: a short hold path's cells planted as SLVT have to be given back, or the stage has to fail.
SLVT_SELFTEST_DIR = $(abspath $(GRADE_DIR)/slvt_selftest)
.PHONY: grade-swap-selftest
grade-swap-selftest:
	@rm -rf $(SLVT_SELFTEST_DIR)
	@mkdir -p $(SLVT_SELFTEST_DIR)
	@$(GRADE_FLOW_ENV) SLVT_SELFTEST_DIR=$(SLVT_SELFTEST_DIR) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/config_1200.mk) WORK_HOME=$(abspath $(GRADE_FLOW))/orfs FLOW_HOME=$(FLOW_HOME) \
	  OPENROAD_EXE=/usr/local/bin/laypnr SYNTH_NETLIST_FILES=$(abspath $(GRADE_FLOW))/synth/txs.v NUM_CORES=$(FLOW_THREADS) \
	  LOG_DIR=$(SLVT_SELFTEST_DIR) run RUN_SCRIPT=$(abspath scripts/slvt_swap_selftest.tcl) RUN_LOG_NAME_STEM=selftest \
	  > $(SLVT_SELFTEST_DIR)/make.log 2>&1; status=$$?; \
	grep -E "^SLVT (SELFTEST|routed: (planted|gave back))" $(SLVT_SELFTEST_DIR)/make.log; \
	[ $$status -eq 0 ] && grep -q "^SLVT SELFTEST PASS" $(SLVT_SELFTEST_DIR)/make.log \
	  || { tail -5 $(SLVT_SELFTEST_DIR)/make.log; echo "SELFTEST FAIL"; exit 1; }

# the own checks and their self-tests on the grade's routed layout. The outline is release 1.0's,
# so the utilization check takes the netlist it was made from, release 1.0's synthesis (make final
# rebuilds it); the grade's own netlist fills it to a little more, which the check's run record gives.
GRADE_OUTLINE_NETLIST = build/flow/synth/txs.v
GRADE_CHECKS_VARS = $(GRADE_FLOW_VARS) CHECKS_BUILD=$(GRADE_DIR)/checks CHECKS_FLOW=$(GRADE_FLOW) \
  CHECKS_RTL="$(GRADE_RTL)" CLOCK_SDC=constraints/txs_1200_func.sdc CHECKS_SYNTH_NETLIST=$(GRADE_OUTLINE_NETLIST)
.PHONY: grade-checks grade-checks-selftest grade-power grade-power-selftest grade-handoff
grade-checks:
	$(GRADE_FLOW_ENV) $(MAKE) -j1 checks $(GRADE_CHECKS_VARS)

grade-checks-selftest:
	$(GRADE_FLOW_ENV) $(MAKE) -j1 checks-selftest $(GRADE_CHECKS_VARS)

# power of the three runs at 833 ps, the ratios, and the energy budget at full load
GRADE_POWER_BUDGET_MW = 103.8
grade-power:
	$(MAKE) -j3 power $(GRADE_POWER_VARS)
	python3 scripts/power_budget.py --full $(GRADE_POWER)/full.power --max-mw $(GRADE_POWER_BUDGET_MW)

grade-power-selftest:
	$(MAKE) -j1 power-selftest-layout $(GRADE_POWER_VARS)
	python3 scripts/power_budget.py --selftest --full $(GRADE_POWER)/full.power --max-mw $(GRADE_POWER_BUDGET_MW)

# the hand-off views of the grade and their read-back
GRADE_HANDOFF_VARS = HANDOFF_RELEASE=1.2.1 HANDOFF_DIR=$(GRADE_DIR)/handoff HANDOFF_LOGS=$(GRADE_DIR)/handoff_logs \
  HANDOFF_CHECK=$(GRADE_DIR)/handoff_check HANDOFF_ODB=$(GRADE_ORFS_RESULTS)/6_final.odb \
  HANDOFF_SPEF=$(GRADE_ORFS_RESULTS)/6_final.spef HANDOFF_GDS=$(GRADE_ORFS_RESULTS)/6_final.gds \
  HANDOFF_NETLIST=$(GRADE_ORFS_RESULTS)/6_final.v HANDOFF_SPARES=$(GRADE_DIR)/spare_cells.txt \
  HANDOFF_FLOW_COMMIT=$(GRADE_FLOW)/final_commit.txt HANDOFF_DEF=$(GRADE_FLOW)/txs_final.def \
  HANDOFF_SDC_PREFIX=constraints/txs_1200_ HANDOFF_DIFFERENCES=tests/cases/handoff_differences_1200.txt
GRADE_SPARE_DB ?= $(GRADE_ORFS_RESULTS)/6_final.odb
$(GRADE_DIR)/spare_cells.txt: $(GRADE_SPARE_DB) flow/spare_list.tcl
	FLOW_DB=$(GRADE_SPARE_DB) FLOW_SPARE_LIST=$@.part laypnr -exit -no_splash flow/spare_list.tcl \
	  > $(GRADE_DIR)/spare_list.log 2>&1 || { tail -5 $(GRADE_DIR)/spare_list.log; exit 1; }
	mv $@.part $@
	grep "^Spare cells" $(GRADE_DIR)/spare_list.log
grade-handoff: $(GRADE_DIR)/spare_cells.txt
	$(MAKE) -j1 handoff $(GRADE_HANDOFF_VARS)
