# The low-power revision of the 1.06 GHz part (txs_lp, release 1.3.1): release 1.1's sources with
# the memory clock gates and the step-of-0 repair, at 943 ps in a layout of its own with release
# 1.0's outline, pins and pin order; the project's Makefile includes this file.
#   lp-sources   build/lp/src: rtl/, tb/, model/ and the interface specification with the release
#                1.1 patch, eco/txs_1_3.patch and the step-of-0 repair eco/txs_1_4_1.patch applied
#                (release 1.3.1); with LP_REFERENCE_VARS the same targets build release 1.3 under
#                build/release_1_3, which release 1.4.1 is judged against
#   lp-gating    the clock-gating bench on the revision's copy
#   lp-bench     every run of the locked top bench on the revision's copy

LP_DIR ?= build/lp
LP_SRC = $(LP_DIR)/src
LP_PATCH = eco/txs_1_3.patch
LP_REPAIR_PATCH ?= eco/txs_1_4_1.patch
# Release 1.3 without the repair, built in a folder of its own: release 1.4.1's outline, residual
# wires and power are judged against it, and the table of release checksums holds its files under
# the same paths relative to LP_REFERENCE_BUILD as release 1.3.1's relative to build/.
LP_REFERENCE_BUILD = build/release_1_3
LP_REFERENCE_DIR = $(LP_REFERENCE_BUILD)/lp
LP_REFERENCE_VARS = LP_DIR=$(LP_REFERENCE_DIR) LP_REPAIR_PATCH= LP_UNIT_GATE_AT_MEMORIES=0
LP_RTL = $(LP_SRC)/rtl/txs_pkg.sv $(filter-out $(LP_SRC)/rtl/txs_pkg.sv,$(wildcard $(LP_SRC)/rtl/*.sv))

# The copy is written whole on every call and moved into place only when every patch applied
# without fuzz.
.PHONY: lp-sources lp-gating lp-bench
lp-sources:
	rm -rf $(LP_SRC) $(LP_SRC).part
	mkdir -p $(LP_SRC).part/doc
	cp -r rtl tb model $(LP_SRC).part/
	cp doc/interface.rst $(LP_SRC).part/doc/
	for patch in $(ECO_PATCH) $(LP_PATCH) $(LP_REPAIR_PATCH); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC).part < $$patch > $(LP_DIR)/patch.log 2>&1 \
	    || { cat $(LP_DIR)/patch.log; echo "lp-sources: $$patch does not apply"; exit 1; }; \
	  ! grep -E "fuzz" $(LP_DIR)/patch.log \
	    || { echo "lp-sources: $$patch applies only with fuzz"; exit 1; }; \
	  echo "lp-sources: $$patch applied"; \
	done
	mv $(LP_SRC).part $(LP_SRC)

lp-gating:
	$(call eco_gating,$(LP_SRC),lp_gating)

lp-bench:
	$(MAKE) --no-print-directory eco-bench ECO_SRC=$(LP_SRC) ECO_SIM_BUILD=$(LP_DIR)/sim

# the flow of the revision, with what its hooks read in the environment
LP_FLOW ?= $(LP_DIR)/flow
LP_POWER ?= $(LP_DIR)/power
LP_PERIOD_NS = 0.943
# setup margin of synthesis beyond the layout's: none, chosen by placed runs at 60, 30, 0 and -30 ps
LP_SYNTH_MARGIN ?= 0
# recovery for energy: cells with this much setup slack (ps) at SS, step by step, take a smaller
# drive at placement and RVT for LVT after routing, and go back below the margin
LP_SIZE_RECOVERY_STEPS ?= 150 100 75 50
LP_VT_RECOVERY_STEPS ?= 200 150 100 75 50 35 25
LP_RECOVERY_MARGIN ?= 10
# A unit gate with memory clock gates below it stays at the tap nearest their macros' clock pins
# (flow/clock_htree.tcl). Release 1.3.1's layout needs it: at the tap with the most of its loads,
# the queue's unit gate clocked the first SRAM at 414.4 ps at SS. Release 1.3 was built without it.
LP_UNIT_GATE_AT_MEMORIES ?= 1
LP_PIN_TABLE = $(LP_DIR)/pins_1_0.txt
LP_ORFS_RESULTS = $(abspath $(LP_FLOW))/orfs/results/asap7/txs/base

LP_FLOW_VARS = FLOW_BUILD=$(LP_FLOW) FLOW_CONFIG=flow/config_lp.mk SYNTH_SDC=constraints/txs_layout.sdc \
  SYNTH_SETUP_MARGIN=$(LP_SYNTH_MARGIN) TXS_RTL="$(LP_RTL)" EARLY_CONFIG=signoff/txs_lp.toml
LP_FLOW_ENV = TXS_PIN_TABLE=$(abspath $(LP_PIN_TABLE)) TXS_SLVT_ACTIVITY=$(abspath $(LP_POWER)/full.activity) \
  POWER_MEMORY_OUTPUTS=1 TXS_SIZE_RECOVERY_STEPS="$(LP_SIZE_RECOVERY_STEPS)" \
  TXS_VT_RECOVERY_STEPS="$(LP_VT_RECOVERY_STEPS)" TXS_RECOVERY_MARGIN=$(LP_RECOVERY_MARGIN) \
  TXS_UNIT_GATE_AT_MEMORIES=$(LP_UNIT_GATE_AT_MEMORIES)
LP_POWER_VARS = POWER_BUILD=$(LP_POWER) POWER_FLOW=$(LP_FLOW) POWER_MEMORY_OUTPUTS=1 POWER_BREAKDOWN=1 \
  POWER_BREAKDOWN_RUNS="full idle" \
  POWER_DEF=$(LP_FLOW)/txs_final.def POWER_SPEF=$(LP_ORFS_RESULTS)/6_final.spef POWER_SDC=constraints/txs_func.sdc

.PHONY: lp-pins lp-synth lp-activity lp-place lp-final
lp-pins: $(LP_PIN_TABLE)
$(LP_PIN_TABLE): $(ORFS_RESULTS)/6_final.odb flow/pins_query.tcl
	mkdir -p $(LP_DIR)
	FLOW_DB=$(ORFS_RESULTS)/6_final.odb FLOW_PIN_TABLE=$@.part laypnr -exit -no_splash flow/pins_query.tcl \
	  > $(LP_DIR)/pins_query.log 2>&1 || { tail -5 $(LP_DIR)/pins_query.log; exit 1; }
	mv $@.part $@
	grep "^Pins:" $(LP_DIR)/pins_query.log

lp-synth:
	test -f $(LP_SRC)/rtl/txs.sv || { echo "lp-synth: no $(LP_SRC): make lp-sources"; exit 1; }
	$(MAKE) -j1 synth $(LP_FLOW_VARS)

lp-activity: lp-synth
	$(MAKE) -j3 $(LP_POWER)/full.activity $(LP_POWER)/quarter.activity $(LP_POWER)/idle.activity $(LP_POWER_VARS)

lp-place: lp-activity $(LP_PIN_TABLE)
	$(LP_FLOW_ENV) $(MAKE) -j1 place $(LP_FLOW_VARS)

lp-final: lp-place
	$(LP_FLOW_ENV) $(MAKE) -j1 final $(LP_FLOW_VARS)

# the placed revision's figures for its run record: the placement and sizing before the size
# recovery (3_4), the legalized placement after it (3_place), the memory clock gates' enables at
# placement, and the recovery's lines from the flow's log
.PHONY: lp-place-figures lp-gate-figures
lp-place-figures:
	for stage in 3_4_place_resized 3_place; do \
	  FLOW_DB=$(LP_ORFS_RESULTS)/$$stage.odb FLOW_SDC=constraints/txs_func.sdc FLOW_VT="RVT LVT" \
	    FLOW_HOME=$(FLOW_HOME) laypnr -exit -no_splash -threads $(FLOW_THREADS) flow/place_figures.tcl \
	    > $(LP_DIR)/place_figures_$$stage.log 2>&1 || { tail -5 $(LP_DIR)/place_figures_$$stage.log; exit 1; }; \
	  echo "== $$stage"; grep "^PLACED" $(LP_DIR)/place_figures_$$stage.log; \
	done
	FLOW_DB=$(LP_ORFS_RESULTS)/3_place.odb FLOW_SDC=constraints/txs_func.sdc FLOW_VT="RVT LVT" \
	  FLOW_HOME=$(FLOW_HOME) laypnr -exit -no_splash -threads $(FLOW_THREADS) flow/memory_gate_figures.tcl \
	  > $(LP_DIR)/gate_figures_3_place.log 2>&1 || { tail -5 $(LP_DIR)/gate_figures_3_place.log; exit 1; }
	grep -E "^(MEMORY|QUEUE|MACRO)" $(LP_DIR)/gate_figures_3_place.log
	grep -h -E "^(RECOVERY|SLVT placed)" $(LP_FLOW)/orfs/logs/asap7/txs/base/3_5_place_dp.log

# the tree of the revision before routing, and its memory clock gates with the placement's wires
.PHONY: lp-cts lp-cts-figures
lp-cts: lp-place
	$(LP_FLOW_ENV) $(MAKE) -j1 cts $(LP_FLOW_VARS)

lp-cts-figures:
	FLOW_DB=$(LP_ORFS_RESULTS)/4_cts.odb FLOW_PROPAGATED=1 FLOW_SDC=constraints/txs_func.sdc FLOW_VT="RVT LVT" \
	  FLOW_HOME=$(FLOW_HOME) laypnr -exit -no_splash -threads $(FLOW_THREADS) flow/memory_gate_figures.tcl \
	  > $(LP_DIR)/gate_figures_4_cts.log 2>&1 || { tail -5 $(LP_DIR)/gate_figures_4_cts.log; exit 1; }
	grep -E "^(MEMORY|QUEUE|MACRO)" $(LP_DIR)/gate_figures_4_cts.log
	grep -h "^Clock tree" $(LP_FLOW)/orfs/logs/asap7/txs/base/4_1_cts.log

# the memory clock gates of the routed revision, with extracted wires and the built tree
lp-gate-figures:
	FLOW_DB=$(LP_ORFS_RESULTS)/6_final.odb FLOW_SPEF=$(LP_ORFS_RESULTS)/6_final.spef FLOW_SDC=constraints/txs_func.sdc \
	  FLOW_VT="RVT LVT" FLOW_HOME=$(FLOW_HOME) laypnr -exit -no_splash -threads $(FLOW_THREADS) \
	  flow/memory_gate_figures.tcl > $(LP_DIR)/gate_figures_6_final.log 2>&1 \
	  || { tail -5 $(LP_DIR)/gate_figures_6_final.log; exit 1; }
	grep -E "^(MEMORY|QUEUE|MACRO)" $(LP_DIR)/gate_figures_6_final.log

# the own checks and their self-tests on the revision's routed layout. The outline is release
# 1.0's, so the utilization check judges it against release 1.0's synthesis (make final rebuilds
# it) and prints the revision's own starting utilization beside it.
LP_CHECKS_VARS = $(LP_FLOW_VARS) CHECKS_BUILD=$(LP_DIR)/checks CHECKS_FLOW=$(LP_FLOW) CHECKS_RTL="$(LP_RTL)" \
  CLOCK_SDC=constraints/txs_func.sdc CHECKS_SYNTH_NETLIST=build/flow/synth/txs.v CHECKS_OWN_NETLIST=$(LP_FLOW)/synth/txs.v
.PHONY: lp-checks lp-checks-selftest lp-power lp-power-selftest lp-handoff
lp-checks:
	$(LP_FLOW_ENV) $(MAKE) -j1 checks $(LP_CHECKS_VARS)

lp-checks-selftest:
	$(LP_FLOW_ENV) $(MAKE) -j1 checks-selftest $(LP_CHECKS_VARS)

# power of the three runs with the memory outputs' activity, the ratios, and the comparison with
# release 1.1's layout measured the same way
lp-power:
	$(MAKE) -j3 power $(LP_POWER_VARS)
	$(MAKE) -j1 lp-power-judge LP_POWER=$(LP_POWER)

lp-power-selftest:
	$(MAKE) -j1 power-selftest-layout $(LP_POWER_VARS)
	$(MAKE) -j1 lp-power-judge-selftest LP_POWER=$(LP_POWER)

# the hand-off views of the revision and their read-back
LP_HANDOFF_VARS = HANDOFF_RELEASE=1.3.1 HANDOFF_DIR=$(LP_DIR)/handoff HANDOFF_LOGS=$(LP_DIR)/handoff_logs \
  HANDOFF_CHECK=$(LP_DIR)/handoff_check HANDOFF_ODB=$(LP_ORFS_RESULTS)/6_final.odb \
  HANDOFF_SPEF=$(LP_ORFS_RESULTS)/6_final.spef HANDOFF_GDS=$(LP_ORFS_RESULTS)/6_final.gds \
  HANDOFF_NETLIST=$(LP_ORFS_RESULTS)/6_final.v HANDOFF_SPARES=$(LP_DIR)/spare_cells.txt \
  HANDOFF_FLOW_COMMIT=$(LP_FLOW)/final_commit.txt HANDOFF_DEF=$(LP_FLOW)/txs_final.def \
  HANDOFF_SDC_PREFIX=constraints/txs_ HANDOFF_DIFFERENCES=tests/cases/handoff_differences_lp.txt
LP_SPARE_DB ?= $(LP_ORFS_RESULTS)/6_final.odb
$(LP_DIR)/spare_cells.txt: $(LP_SPARE_DB) flow/spare_list.tcl
	FLOW_DB=$(LP_SPARE_DB) FLOW_SPARE_LIST=$@.part laypnr -exit -no_splash flow/spare_list.tcl \
	  > $(LP_DIR)/spare_list.log 2>&1 || { tail -5 $(LP_DIR)/spare_list.log; exit 1; }
	mv $@.part $@
	grep "^Spare cells" $(LP_DIR)/spare_list.log
lp-handoff: $(LP_DIR)/spare_cells.txt
	$(MAKE) -j1 handoff $(LP_HANDOFF_VARS)
