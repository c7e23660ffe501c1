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
