# Release 1.1: the functional ECO on the rebuilt 1.0 layout; the project's Makefile includes this
# file after tools/flow.mk and tools/eco_sim.mk.
#   eco-base      the rebuilt 1.0 layout against run record r9, and its start copy
#   eco-synth     gatesyn on the patched RTL copy, as for the 1.0 layout
#   eco-layout    the ECO stage: the changed cone and spare groups placed and routed in laypnr,
#                 every other 1.0 net held, timed in openroad against 1.0's sign-off figures
#   eco           all of it, after make final and make eco-sources
#   eco-selftest  the stage with a hold buffer taken out, which must fail

ECO_LAYOUT ?= $(ECO_DIR)/layout
ECO_START = $(ECO_DIR)/start
ECO_SYNTH = $(ECO_DIR)/synth/txs.v
ECO_RTL = $(ECO_SRC)/rtl/txs_pkg.sv $(filter-out $(ECO_SRC)/rtl/txs_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_BASE_RESULTS = $(ORFS_RESULTS)
ECO_THREADS ?= $(FLOW_THREADS)
ECO_PLANT_BYPASS ?=

# release 1.0's sign-off figures and the loss that release 1.1 may take against them, in ps
ECO_SIGNOFF_SETUP_PS = 22.8
ECO_SIGNOFF_HOLD_PS = 9.0
ECO_SLACK_LOSS_PS = 2

# spare groups, the reach around a changed net in which other wires are held, and the tries
# that legalization gets when the router finds a pin walled in
ECO_SPARE_PITCH = 25
ECO_HOLD_REACH_UM = 3
ECO_TRIES = 8
ECO_FILL_CELLS = $(foreach flavour,R L,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavour)))
ECO_ENV = FLOW_HOME=$(FLOW_HOME) ECO_LAYOUT=$(ECO_LAYOUT) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7

.PHONY: eco eco-base eco-synth eco-layout eco-selftest
eco: eco-base eco-synth eco-layout

eco-base:
	@test -f $(ECO_BASE_RESULTS)/6_final.odb || { echo "ECO BASE FAIL: no 1.0 layout, make final first"; exit 1; }
	@mkdir -p $(ECO_START)
	ECO_BASE_ODB=$(ECO_BASE_RESULTS)/6_final.odb ECO_BASE_LEF=$(ECO_START)/txs.lef \
	  laypnr -exit -no_splash flow/eco_base_lef.tcl > $(ECO_START)/lef.log 2>&1 || { tail -5 $(ECO_START)/lef.log; exit 1; }
	python3 scripts/eco_base_check.py --record runs/r9_release.rst --netlist $(ECO_BASE_RESULTS)/6_final.v \
	  --lef $(ECO_START)/txs.lef --spef $(ECO_BASE_RESULTS)/6_final.spef
	cp $(FINAL_DEF) $(ECO_START)/txs_final.def

eco-synth:
	@test -d $(ECO_SRC) || { echo "$(ECO_SRC) is missing: make eco-sources writes it"; exit 1; }
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_DIR) TXS_RTL="$(ECO_RTL)"

# The stage starts afresh from the 1.0 database at every try; a try ends when the router leaves
# no violation, and otherwise closes the places of the cells it blames for the next one.
eco-layout:
	@test -f $(ECO_START)/txs_final.def || { echo "ECO STAGE FAIL: no start copy, make eco-base first"; exit 1; }
	@test -f $(ECO_SYNTH) || { echo "ECO STAGE FAIL: no $(ECO_SYNTH), make eco-synth first"; exit 1; }
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT)
	echo "$$(git describe --always --dirty --tags) ($$(git rev-parse HEAD))" > $(ECO_LAYOUT)/commit.txt
	python3 scripts/eco_cone.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --pin u_queue.u_unit_gate.u_cell/ENA \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --out $(ECO_LAYOUT)/cone.tcl | tee $(ECO_LAYOUT)/cone.log
	@for try in $$(seq 1 $(ECO_TRIES)); do \
	  $(ECO_ENV) ECO_BASE_ODB=$(ECO_BASE_RESULTS)/6_final.odb ECO_CONE=$(ECO_LAYOUT)/cone.tcl \
	    ECO_SPARE_PITCH=$(ECO_SPARE_PITCH) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_CLOSED_SITES=$(ECO_LAYOUT)/closed_sites.txt \
	    ECO_PLANT_BYPASS=$(ECO_PLANT_BYPASS) \
	    laypnr -exit -no_splash -threads $(ECO_THREADS) flow/eco_edit.tcl > $(ECO_LAYOUT)/edit.log 2>&1 \
	    || { tail -5 $(ECO_LAYOUT)/edit.log; echo "ECO STAGE FAIL: the edit session stopped"; exit 1; }; \
	  rm -f $(ECO_LAYOUT)/eco_route_drc.rpt; \
	  $(ECO_ENV) ECO_HOLD_REACH_UM=$(ECO_HOLD_REACH_UM) \
	    laypnr -exit -no_splash -threads $(ECO_THREADS) flow/eco_route_nets.tcl > $(ECO_LAYOUT)/route.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -q "DRT-9910" $(ECO_LAYOUT)/route.log; then \
	    echo "ECO: try $$try routed with no violation"; break; \
	  fi; \
	  echo "ECO: try $$try: router exits $$status, $$(cat $(ECO_LAYOUT)/eco_route_drc.rpt 2>/dev/null | grep -c 'violation type') violations"; \
	  [ $$try -lt $(ECO_TRIES) ] || { echo "ECO STAGE FAIL: no clean route in $(ECO_TRIES) tries"; exit 1; }; \
	  python3 scripts/eco_closed_sites.py --log $(ECO_LAYOUT)/route.log --drc $(ECO_LAYOUT)/eco_route_drc.rpt \
	    --cells $(ECO_LAYOUT)/new_cell_boxes.txt --closed $(ECO_LAYOUT)/closed_sites.txt \
	    || { echo "ECO STAGE FAIL: the router's faults name no new cell"; exit 1; }; \
	done
	grep -E "^ECO: " $(ECO_LAYOUT)/edit.log | grep -v -E "^ECO: (added|swept|placed|tile) " || true
	grep -E "^ECO: " $(ECO_LAYOUT)/route.log
	python3 scripts/eco_splice_def.py --placed $(ECO_LAYOUT)/eco_placed.def --routed $(ECO_LAYOUT)/eco_routed_nets.def \
	  --nets $(ECO_LAYOUT)/changed_nets.txt --out $(ECO_LAYOUT)/eco_spliced.def
	$(ECO_ENV) laypnr -exit -no_splash -threads $(ECO_THREADS) flow/eco_finish.tcl > $(ECO_LAYOUT)/finish.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT)/finish.log; echo "ECO STAGE FAIL: the finishing session stopped"; exit 1; }
	grep -E "^ECO: " $(ECO_LAYOUT)/finish.log
	cp $(ECO_START)/txs_final.def $(ECO_LAYOUT)/base.def
	ECO_DEF=$(ECO_LAYOUT)/base.def ECO_SPEF=$(ECO_LAYOUT)/timing_base.spef FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads 4 flow/eco_extract.tcl > $(ECO_LAYOUT)/extract_base.log 2>&1 & \
	ECO_DEF=$(ECO_LAYOUT)/txs_eco.def ECO_SPEF=$(ECO_LAYOUT)/timing_eco.spef FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads 4 flow/eco_extract.tcl > $(ECO_LAYOUT)/extract_eco.log 2>&1; \
	wait; test -s $(ECO_LAYOUT)/timing_base.spef && test -s $(ECO_LAYOUT)/timing_eco.spef \
	  || { echo "ECO STAGE FAIL: an extraction stopped"; exit 1; }
	for layout in base eco; do for mode in func shift; do for corner in SS FF; do \
	  ECO_LABEL=$$layout ECO_MODE=$$mode ECO_CORNER=$$corner ECO_DEF=$(ECO_LAYOUT)/$$(echo $$layout | sed s/^eco/txs_eco/).def \
	    ECO_SPEF=$(ECO_LAYOUT)/timing_$$layout.spef FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash -threads 2 flow/eco_timing.tcl > $(ECO_LAYOUT)/timing_$${layout}_$${mode}_$$corner.log 2>&1 & \
	done; done; done; wait
	python3 scripts/eco_judge.py --timing $(ECO_LAYOUT)/timing_*.log --setup-ps $(ECO_SIGNOFF_SETUP_PS) \
	  --hold-ps $(ECO_SIGNOFF_HOLD_PS) --loss-ps $(ECO_SLACK_LOSS_PS) --start-def $(ECO_START)/txs_final.def \
	  --eco-def $(ECO_LAYOUT)/txs_eco.def --changed $(ECO_LAYOUT)/changed_nets.txt --swept $(ECO_LAYOUT)/swept_cells.txt \
	  > $(ECO_LAYOUT)/verdict.txt; status=$$?; cat $(ECO_LAYOUT)/verdict.txt; exit $$status
	cp $(ECO_BASE_RESULTS)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt

# The worst hold path of 1.0 at FF runs through hold14286; without it hold falls far below the
# bar, and the stage must say so and fail. The stage's other checks get written bad inputs: the
# ECO's SPEF as the rebuilt 1.0 one, no net listed as changed, and an idle power log with its
# standard cells 2.7% over release 1.0's. It runs after make eco-power.
ECO_SELFTEST_BUFFER = hold14286
eco-selftest:
	@$(MAKE) --no-print-directory eco-layout ECO_LAYOUT=$(ECO_DIR)/selftest ECO_PLANT_BYPASS=$(ECO_SELFTEST_BUFFER) \
	  > $(ECO_DIR)/selftest.log 2>&1; status=$$?; \
	grep -E "^ECO: planted|^ECO: ECO layout|^ECO STAGE" $(ECO_DIR)/selftest.log; \
	failed=0; \
	if [ $$status -ne 0 ] && grep -q "^ECO STAGE FAIL: hold FF" $(ECO_DIR)/selftest.log; then \
	  echo "PASS planted hold buffer taken out: the stage fails on hold"; \
	else echo "FAIL planted hold buffer taken out: the stage did not fail on hold"; failed=1; fi; \
	python3 scripts/eco_base_check.py --record runs/r9_release.rst --netlist $(ECO_BASE_RESULTS)/6_final.v \
	  --lef $(ECO_START)/txs.lef --spef $(ECO_LAYOUT)/txs_eco.spef > $(ECO_DIR)/selftest_base.log 2>&1; code=$$?; \
	if [ $$code -eq 1 ] && grep -q "^ECO BASE FAIL" $(ECO_DIR)/selftest_base.log; then \
	  echo "PASS the ECO's SPEF given as the rebuilt 1.0 SPEF: the rebuild check fails"; \
	else echo "FAIL the ECO's SPEF given as the rebuilt 1.0 SPEF: the rebuild check exits $$code"; failed=1; fi; \
	: > $(ECO_DIR)/selftest_no_nets.txt; \
	python3 scripts/eco_judge.py --timing $(ECO_LAYOUT)/timing_*.log --setup-ps $(ECO_SIGNOFF_SETUP_PS) \
	  --hold-ps $(ECO_SIGNOFF_HOLD_PS) --loss-ps $(ECO_SLACK_LOSS_PS) --start-def $(ECO_START)/txs_final.def \
	  --eco-def $(ECO_LAYOUT)/txs_eco.def --changed $(ECO_DIR)/selftest_no_nets.txt --swept $(ECO_LAYOUT)/swept_cells.txt \
	  > $(ECO_DIR)/selftest_judge.log 2>&1; code=$$?; \
	if [ $$code -eq 1 ] && grep -q "^ECO STAGE FAIL: .* nets of 1.0 that the stage did not change" $(ECO_DIR)/selftest_judge.log; then \
	  echo "PASS no net listed as changed: the verdict finds the rerouted nets"; \
	else echo "FAIL no net listed as changed: the verdict exits $$code"; failed=1; fi; \
	sed 's/^POWER run idle standard_cell_mw .*/POWER run idle standard_cell_mw 0.7600/' $(ECO_POWER)/idle.power \
	  > $(ECO_DIR)/selftest_idle.power; \
	python3 scripts/eco_power_check.py --record runs/r9_release.rst --full $(ECO_POWER)/full.power \
	  --quarter $(ECO_POWER)/quarter.power --idle $(ECO_DIR)/selftest_idle.power --held $(ECO_POWER)/held.power \
	  > $(ECO_DIR)/selftest_power.log 2>&1; code=$$?; \
	if [ $$code -eq 1 ] && grep -q "^ECO POWER FAIL: idle standard_cell_mw" $(ECO_DIR)/selftest_power.log; then \
	  echo "PASS idle standard cells at 0.76 mW, 2.7% over release 1.0: the power comparison fails"; \
	else echo "FAIL idle standard cells at 0.76 mW: the power comparison exits $$code"; failed=1; fi; \
	if [ $$failed -eq 0 ]; then echo "SELFTEST PASS"; else echo "SELFTEST FAIL"; exit 1; fi

# Power of the ECO layout at TT from the patched RTL's bench activity, with the held-beat run
# beside the three of release 1.0, against run record r9 and the specification's ratios.
ECO_POWER = $(ECO_DIR)/power
ECO_POWER_VARS = POWER_BUILD=$(ECO_POWER) POWER_DEF=$(ECO_LAYOUT)/txs_eco.def POWER_SPEF=$(ECO_LAYOUT)/txs_eco.spef \
  POWER_RTL="$(ECO_RTL)" POWER_RUNS="full quarter idle held" POWER_TEST_held=held \
  POWER_BENCH="$(addprefix $(ECO_SRC)/tb/,models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv) \
    model/txs_model_pkg.sv $(addprefix $(ECO_SRC)/tb/,txs_tb_pkg.sv txs_tb.sv txs_power_tb.sv)"
.PHONY: eco-power
eco-power:
	@test -f $(ECO_LAYOUT)/txs_eco.def || { echo "ECO POWER FAIL: no ECO layout, make eco first"; exit 1; }
	$(MAKE) --no-print-directory -j4 $(ECO_POWER_VARS) $(foreach run,full quarter idle held,$(ECO_POWER)/$(run).power)
	python3 scripts/power_ratio.py --full $(ECO_POWER)/full.power --quarter $(ECO_POWER)/quarter.power \
	  --idle $(ECO_POWER)/idle.power
	python3 scripts/eco_power_check.py --record runs/r9_release.rst --full $(ECO_POWER)/full.power \
	  --quarter $(ECO_POWER)/quarter.power --idle $(ECO_POWER)/idle.power --held $(ECO_POWER)/held.power

# The reason for the ECO, measured on release 1.0: the clock-gating bench's held-beat case on the
# 1.0 RTL, which fails and prints its edge counts, and the power of the held run's window on the
# rebuilt 1.0 layout with the 1.0 RTL's activity.
ECO_REASON = $(ECO_DIR)/reason
.PHONY: eco-reason
eco-reason:
	-$(MAKE) --no-print-directory eco-gating-base
	$(MAKE) --no-print-directory POWER_BUILD=$(ECO_REASON) POWER_DEF=$(FINAL_DEF) POWER_SPEF=$(ORFS_RESULTS)/6_final.spef \
	  POWER_RTL="$(ECO_BASE)/rtl/txs_pkg.sv $(filter-out $(ECO_BASE)/rtl/txs_pkg.sv,$(wildcard $(ECO_BASE)/rtl/*.sv))" \
	  POWER_RUNS=held POWER_TEST_held=held \
	  POWER_BENCH="$(addprefix $(ECO_SRC)/tb/,models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv) \
	    model/txs_model_pkg.sv $(addprefix $(ECO_SRC)/tb/,txs_tb_pkg.sv txs_tb.sv txs_power_tb.sv)" $(ECO_REASON)/held.power
	grep -E "^POWER run" $(ECO_REASON)/held.power
