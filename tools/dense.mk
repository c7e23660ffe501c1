# The compact derivative of the low-power part (txs_dense): release 1.3's copy and flow in a
# smaller outline with a pin plan and macro placement of its own; the project's Makefile includes
# this file.
#   dense-outline   outlines at 62, 65 and 68% starting utilization from release 1.3's netlist
#   dense-place     synthesis and placement in the derivative's configuration
#   dense-grt       the same to global routing, for the outline trials
#   dense-final     the routed layout
# An outline trial runs in a configuration and results folder of its own, for example
#   make dense-grt DENSE_TRIAL=68

DENSE_DIR = build/dense
DENSE_TRIAL ?=
DENSE_CONFIG ?= flow/config_dense$(if $(DENSE_TRIAL),_$(DENSE_TRIAL)).mk
DENSE_FLOW ?= $(DENSE_DIR)/$(if $(DENSE_TRIAL),trial_$(DENSE_TRIAL),flow)
DENSE_POWER ?= $(DENSE_DIR)/power$(if $(DENSE_TRIAL),_$(DENSE_TRIAL))
DENSE_ORFS_RESULTS = $(abspath $(DENSE_FLOW))/orfs/results/asap7/txs/base
DENSE_ORFS_LOGS = $(DENSE_FLOW)/orfs/logs/asap7/txs/base
# setup margin of synthesis beyond the layout's, chosen by a placed run on the chosen outline
DENSE_SYNTH_MARGIN ?= 0

# release 1.3's copy of the sources and its recovery settings
DENSE_FLOW_VARS = FLOW_BUILD=$(DENSE_FLOW) FLOW_CONFIG=$(DENSE_CONFIG) SYNTH_SDC=constraints/txs_layout.sdc \
  SYNTH_SETUP_MARGIN=$(DENSE_SYNTH_MARGIN) TXS_RTL="$(LP_RTL)" EARLY_CONFIG=signoff/txs_dense.toml
DENSE_FLOW_ENV = TXS_PIN_TABLE=$(abspath $(LP_PIN_TABLE)) TXS_PIN_DEF=$(abspath $(FINAL_DEF)) \
  TXS_SLVT_ACTIVITY=$(abspath $(DENSE_DIR)/power/full.activity) POWER_MEMORY_OUTPUTS=1 \
  TXS_SIZE_RECOVERY_STEPS="$(LP_SIZE_RECOVERY_STEPS)" TXS_VT_RECOVERY_STEPS="$(LP_VT_RECOVERY_STEPS)" \
  TXS_RECOVERY_MARGIN=$(LP_RECOVERY_MARGIN)
DENSE_POWER_VARS = POWER_BUILD=$(DENSE_POWER) POWER_FLOW=$(DENSE_FLOW) POWER_MEMORY_OUTPUTS=1 POWER_BREAKDOWN=1 \
  POWER_BREAKDOWN_RUNS="full idle" POWER_DEF=$(DENSE_FLOW)/txs_final.def \
  POWER_SPEF=$(DENSE_ORFS_RESULTS)/6_final.spef POWER_SDC=constraints/txs_func.sdc

# The outline script reads release 1.3's synthesized netlist; the growth is release 1.3's cell area
# after the tree, hold and repair cells over its synthesized area.
DENSE_OUTLINES ?= 62 65 68
DENSE_PLACED_GROWTH = 0.078
DENSE_DENSITY_HEADROOM = 0.10
.PHONY: dense-outline dense-synth dense-activity dense-place dense-grt dense-final
dense-outline:
	test -f $(LP_FLOW)/synth/txs.v || { echo "dense-outline: no release 1.3 netlist, make lp-synth first"; exit 1; }
	mkdir -p $(DENSE_DIR)
	OUTLINE_NETLIST=$(LP_FLOW)/synth/txs.v TXS_OUTLINE_UTILIZATIONS="$(DENSE_OUTLINES)" \
	  TXS_PLACED_GROWTH=$(DENSE_PLACED_GROWTH) TXS_DENSITY_HEADROOM=$(DENSE_DENSITY_HEADROOM) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads 2 flow/outline_dense.tcl > $(DENSE_DIR)/outline.log 2>&1 \
	  || { tail -5 $(DENSE_DIR)/outline.log; exit 1; }
	grep -E "^(Outline|OUTLINE)" $(DENSE_DIR)/outline.log

dense-synth:
	test -f $(LP_SRC)/rtl/txs.sv || { echo "dense-synth: no $(LP_SRC): make lp-sources"; exit 1; }
	$(MAKE) -j1 synth $(DENSE_FLOW_VARS)

dense-activity: dense-synth
	$(MAKE) -j3 $(DENSE_POWER)/full.activity $(DENSE_POWER)/quarter.activity $(DENSE_POWER)/idle.activity \
	  $(DENSE_POWER_VARS)

# The trials' recovery steps read the activity of the derivative's own flow, from the same sources.
dense-place: $(if $(DENSE_TRIAL),dense-synth,dense-activity) $(LP_PIN_TABLE)
	$(DENSE_FLOW_ENV) $(MAKE) -j1 place $(DENSE_FLOW_VARS)

dense-grt: dense-place
	$(DENSE_FLOW_ENV) $(MAKE) -j1 grt $(DENSE_FLOW_VARS)

dense-final: dense-place
	$(DENSE_FLOW_ENV) $(MAKE) -j1 final $(DENSE_FLOW_VARS)

# figures of an outline trial at global routing: the placed setup after the size recovery, the
# router's last overflow and congestion table, and a congestion map drawn from the routed DEF
.PHONY: dense-trial-figures
dense-trial-figures:
	FLOW_DEF=$(DENSE_FLOW)/txs_grt.def laypnr -exit -no_splash -threads $(FLOW_THREADS) -db $(DENSE_ORFS_RESULTS)/5_1_grt.odb \
	  flow/write_def.tcl > $(DENSE_FLOW)/write_grt_def.log 2>&1 || { tail -5 $(DENSE_FLOW)/write_grt_def.log; exit 1; }
	FLOW_DEF=$(DENSE_FLOW)/txs_grt.def FLOW_IMAGE=$(DENSE_FLOW)/congestion.png FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(FLOW_THREADS) flow/congestion_picture.tcl \
	  > $(DENSE_FLOW)/congestion.log 2>&1 || { tail -5 $(DENSE_FLOW)/congestion.log; exit 1; }
	grep -h "^SLVT placed after" $(DENSE_ORFS_LOGS)/3_5_place_dp.log
	grep -h -E "GRT-9038|GRT-9011" $(DENSE_ORFS_LOGS)/5_1_grt.log | tail -2
	sed -n '/Final congestion report/,/^Total/p' $(DENSE_ORFS_LOGS)/5_1_grt.log

# An outline trial's routed layout, timed by the sign-off command's timing and routing checks in a
# copy of the derivative's configuration that names the trial's files, and its idle power
DENSE_TRIAL_CHECKS ?= slack,clocks,electrical,routing
.PHONY: dense-trial-timing dense-trial-idle
dense-trial-timing:
	test -f $(DENSE_FLOW)/txs_final.def || { echo "dense-trial-timing: no routed layout in $(DENSE_FLOW)"; exit 1; }
	sed -e 's|build/dense/flow/|$(DENSE_FLOW)/|g' signoff/txs_dense.toml > $(DENSE_FLOW)/txs_dense.toml
	signoff run $(DENSE_FLOW)/txs_dense.toml --only $(DENSE_TRIAL_CHECKS) --out $(DENSE_FLOW)/signoff -j $(FLOW_THREADS) \
	  > $(DENSE_FLOW)/signoff.log 2>&1; status=$$?; tail -15 $(DENSE_FLOW)/signoff.log; exit $$status

dense-trial-idle:
	$(MAKE) --no-print-directory $(DENSE_POWER)/idle.power $(DENSE_POWER_VARS) POWER_BREAKDOWN_RUNS=idle
	grep -h "^POWER run idle" $(DENSE_POWER)/idle.power

# the placed derivative's figures for its run record, as for release 1.3
.PHONY: dense-place-figures dense-gate-figures
dense-place-figures:
	for stage in 3_4_place_resized 3_place; do \
	  FLOW_DB=$(DENSE_ORFS_RESULTS)/$$stage.odb FLOW_SDC=constraints/txs_func.sdc FLOW_VT="RVT LVT" \
	    FLOW_HOME=$(FLOW_HOME) laypnr -exit -no_splash -threads $(FLOW_THREADS) flow/place_figures.tcl \
	    > $(DENSE_FLOW)/place_figures_$$stage.log 2>&1 || { tail -5 $(DENSE_FLOW)/place_figures_$$stage.log; exit 1; }; \
	  echo "== $$stage"; grep "^PLACED" $(DENSE_FLOW)/place_figures_$$stage.log; \
	done
	FLOW_DB=$(DENSE_ORFS_RESULTS)/3_place.odb FLOW_SDC=constraints/txs_func.sdc FLOW_VT="RVT LVT" \
	  FLOW_HOME=$(FLOW_HOME) laypnr -exit -no_splash -threads $(FLOW_THREADS) flow/memory_gate_figures.tcl \
	  > $(DENSE_FLOW)/gate_figures_3_place.log 2>&1 || { tail -5 $(DENSE_FLOW)/gate_figures_3_place.log; exit 1; }
	grep -E "^(MEMORY|QUEUE|MACRO)" $(DENSE_FLOW)/gate_figures_3_place.log
	grep -h -E "^(RECOVERY|SLVT placed|Residual inputs)" $(DENSE_ORFS_LOGS)/3_3_place_gp.log $(DENSE_ORFS_LOGS)/3_5_place_dp.log

dense-gate-figures:
	FLOW_DB=$(DENSE_ORFS_RESULTS)/6_final.odb FLOW_SPEF=$(DENSE_ORFS_RESULTS)/6_final.spef FLOW_SDC=constraints/txs_func.sdc \
	  FLOW_VT="RVT LVT" FLOW_HOME=$(FLOW_HOME) laypnr -exit -no_splash -threads $(FLOW_THREADS) \
	  flow/memory_gate_figures.tcl > $(DENSE_FLOW)/gate_figures_6_final.log 2>&1 \
	  || { tail -5 $(DENSE_FLOW)/gate_figures_6_final.log; exit 1; }
	grep -E "^(MEMORY|QUEUE|MACRO)" $(DENSE_FLOW)/gate_figures_6_final.log

# The own checks and their self-tests on the derivative's routed layout, judged against its own
# configuration. The outline was made from release 1.3's netlist, which the utilization check
# reads, with the derivative's own netlist beside it; the residual wires are judged against
# release 1.3's routed layout.
DENSE_CHECKS_VARS = $(DENSE_FLOW_VARS) CHECKS_BUILD=$(DENSE_DIR)/checks CHECKS_FLOW=$(DENSE_FLOW) CHECKS_RTL="$(LP_RTL)" \
  CHECKS_CONFIG=$(DENSE_CONFIG) CLOCK_SDC=constraints/txs_func.sdc CHECKS_SYNTH_NETLIST=$(LP_FLOW)/synth/txs.v \
  CHECKS_OWN_NETLIST=$(DENSE_FLOW)/synth/txs.v RESIDUAL_REFERENCE_DEF=$(LP_FLOW)/txs_final.def
.PHONY: dense-checks dense-checks-selftest dense-power dense-power-selftest dense-handoff
dense-checks:
	failed=""; \
	$(DENSE_FLOW_ENV) $(MAKE) -j1 checks $(DENSE_CHECKS_VARS) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory residual-wires $(DENSE_CHECKS_VARS) || failed="$$failed residual-wires"; \
	if [ -n "$$failed" ]; then echo "DENSE CHECKS FAIL:$$failed"; exit 1; fi; echo "DENSE CHECKS PASS"

dense-checks-selftest:
	failed=""; \
	$(DENSE_FLOW_ENV) $(MAKE) -j1 checks-selftest $(DENSE_CHECKS_VARS) || failed="$$failed checks-selftest"; \
	$(MAKE) --no-print-directory residual-wires-selftest $(DENSE_CHECKS_VARS) || failed="$$failed residual-wires-selftest"; \
	if [ -n "$$failed" ]; then echo "DENSE CHECKS SELFTEST FAIL:$$failed"; exit 1; fi; echo "DENSE CHECKS SELFTEST PASS"

# power of the three runs with the memory outputs' activity, the ratios, and the judge against
# release 1.3's layout and release 1.1's baseline measured the same way
dense-power:
	$(MAKE) -j3 power $(DENSE_POWER_VARS)
	$(MAKE) -j1 dense-power-judge DENSE_POWER=$(DENSE_POWER)

dense-power-selftest:
	$(MAKE) -j1 power-selftest-layout $(DENSE_POWER_VARS)
	$(MAKE) -j1 dense-power-judge-selftest DENSE_POWER=$(DENSE_POWER)

# the hand-off views of the derivative and their read-back
DENSE_HANDOFF_VARS = HANDOFF_RELEASE=1.4 HANDOFF_DIR=$(DENSE_DIR)/handoff HANDOFF_LOGS=$(DENSE_DIR)/handoff_logs \
  HANDOFF_CHECK=$(DENSE_DIR)/handoff_check HANDOFF_ODB=$(DENSE_ORFS_RESULTS)/6_final.odb \
  HANDOFF_SPEF=$(DENSE_ORFS_RESULTS)/6_final.spef HANDOFF_GDS=$(DENSE_ORFS_RESULTS)/6_final.gds \
  HANDOFF_NETLIST=$(DENSE_ORFS_RESULTS)/6_final.v HANDOFF_SPARES=$(DENSE_DIR)/spare_cells.txt \
  HANDOFF_FLOW_COMMIT=$(DENSE_FLOW)/final_commit.txt HANDOFF_DEF=$(DENSE_FLOW)/txs_final.def \
  HANDOFF_SDC_PREFIX=constraints/txs_ HANDOFF_DIFFERENCES=tests/cases/handoff_differences_dense.txt
$(DENSE_DIR)/spare_cells.txt: $(DENSE_ORFS_RESULTS)/6_final.odb flow/spare_list.tcl
	FLOW_DB=$< FLOW_SPARE_LIST=$@.part laypnr -exit -no_splash flow/spare_list.tcl \
	  > $(DENSE_DIR)/spare_list.log 2>&1 || { tail -5 $(DENSE_DIR)/spare_list.log; exit 1; }
	mv $@.part $@
	grep "^Spare cells" $(DENSE_DIR)/spare_list.log
dense-handoff: $(DENSE_DIR)/spare_cells.txt
	$(MAKE) -j1 handoff $(DENSE_HANDOFF_VARS)
