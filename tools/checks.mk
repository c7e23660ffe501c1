# The project's own checks beside the sign-off command; the project's Makefile includes this file.
#   checks           every check in CHECKS on the final layout, or on the placed one with CHECKS_LAYOUT=place
#   checks-selftest  every self-test in CHECKS_SELFTESTS: damaged copies and written inputs that must fail
#   xcheck           Poppy, four-state run of tb/txs_xcheck_tb.sv on the RTL and on the layout's netlist
#   check-floorplan  the layout's DEF and its flow configuration against the floorplan and scan plan
#   utilization      starting utilization of the outline, cell utilization and row fill of the layout
#   residual-wires   wire from each residual pin to its input registers against a reference layout
#   gated-flops      flops behind clock gates in the layout's netlist
#   vt-share         SLVT cells in the layout's DEF
#   handoff-check    the hand-off views read back against the routed layout, and its self-test

CHECKS_BUILD ?= build/checks
CHECKS_FLOW ?= build/flow
CHECKS_LAYOUT ?= final
CHECKS_RTL ?= rtl/txs_pkg.sv $(filter-out rtl/txs_pkg.sv,$(wildcard rtl/*.sv))
CHECKS_SYNTH_NETLIST ?= $(CHECKS_FLOW)/synth/txs.v
CHECKS_DEF ?= $(CHECKS_FLOW)/txs_$(CHECKS_LAYOUT).def
CHECKS_CONFIG ?= flow/config.mk
FLOW_HOME ?= /opt/orfs/flow

# The placed layout has no netlist of its own, so the synthesized one stands in for it there.
ifeq ($(CHECKS_LAYOUT),place)
CHECKS_NETLIST ?= $(CHECKS_SYNTH_NETLIST)
CHECKS_DESIGNS ?= $(CHECKS_NETLIST) $(CHECKS_DEF)
else
CHECKS_NETLIST ?= $(CHECKS_FLOW)/orfs/results/asap7/txs/base/6_final.v
CHECKS_DESIGNS ?= $(CHECKS_NETLIST)
endif

# Every check and self-test runs, and the target fails after the last one if any failed. More
# checks join with CHECKS += NAME from any included file (the scan shift simulation, and the
# clock-tree check under ifeq ($(CHECKS_LAYOUT),final), since the placed layout has no tree).
CHECKS += xcheck check-floorplan utilization gated-flops vt-share
CHECKS_SELFTESTS += xcheck-selftest check-floorplan-selftest utilization-selftest gated-flops-selftest \
  vt-share-selftest power-selftest

.PHONY: checks checks-selftest xcheck xcheck-selftest check-floorplan check-floorplan-selftest utilization \
  utilization-selftest gated-flops gated-flops-selftest vt-share vt-share-selftest
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL on the $(CHECKS_LAYOUT) layout:$$failed"; exit 1; fi; \
	echo "CHECKS PASS on the $(CHECKS_LAYOUT) layout: $(CHECKS)"

checks-selftest:
	@failed=""; \
	for selftest in $(CHECKS_SELFTESTS); do \
	  echo "== $$selftest"; \
	  $(MAKE) --no-print-directory $$selftest || failed="$$failed $$selftest"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS SELFTEST FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS SELFTEST PASS: $(CHECKS_SELFTESTS)"

# Kit cell models for the netlist run. The kit has RVT models only; the other flavours are the
# same cells under their own names.
XCHECK_CELLS = $(CHECKS_BUILD)/cells
XCHECK_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
$(XCHECK_CELLS)/models.txt: $(XCHECK_KIT_MODELS)
	test -n "$(XCHECK_KIT_MODELS)" || (echo "xcheck: no cell models in $(FLOW_HOME)"; exit 1)
	rm -rf $(XCHECK_CELLS)
	mkdir -p $(XCHECK_CELLS)
	for model in $(XCHECK_KIT_MODELS); do \
	  name=$$(basename $$model); \
	  cp $$model $(XCHECK_CELLS)/$$name; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(XCHECK_CELLS)/$$(echo $$name | sed s/_RVT_/_LVT_/); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(XCHECK_CELLS)/$$(echo $$name | sed s/_RVT_/_SLVT_/); \
	done
	ls $(XCHECK_CELLS)/*.v > $@

XCHECK_RTL_SOURCES = $(CHECKS_RTL) $(wildcard tb/models/*.sv) tb/txs_xcheck_tb.sv
XCHECK_NETLIST_SOURCES = -nospecify $$(cat $(XCHECK_CELLS)/models.txt) tb/models/fakeram_256x128.sv \
  tb/models/fakeregfile_64x64.sv $(CHECKS_NETLIST) tb/txs_xcheck_tb.sv
XCHECK_RUN = poppy sim --top txs_xcheck_tb --threads 4

# the RTL, then the layout's netlist from unknown registers
xcheck: $(XCHECK_CELLS)/models.txt
	@mkdir -p $(CHECKS_BUILD)
	@$(XCHECK_RUN) $(XCHECK_RTL_SOURCES) > $(CHECKS_BUILD)/xcheck_rtl.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/xcheck_rtl.log; echo "XCHECK FAIL: RTL"; exit 1; }
	@grep -q "^BENCH PASS" $(CHECKS_BUILD)/xcheck_rtl.log || { tail -20 $(CHECKS_BUILD)/xcheck_rtl.log; echo "XCHECK FAIL: RTL"; exit 1; }
	@test -f $(CHECKS_NETLIST) || { echo "XCHECK FAIL: no netlist $(CHECKS_NETLIST)"; exit 1; }
	@$(XCHECK_RUN) $(XCHECK_NETLIST_SOURCES) > $(CHECKS_BUILD)/xcheck_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/xcheck_netlist.log; echo "XCHECK FAIL: $(CHECKS_NETLIST)"; exit 1; }
	@grep -q "^BENCH PASS" $(CHECKS_BUILD)/xcheck_netlist.log \
	  || { tail -20 $(CHECKS_BUILD)/xcheck_netlist.log; echo "XCHECK FAIL: $(CHECKS_NETLIST)"; exit 1; }
	@echo "XCHECK PASS: no control output unknown after reset, in the RTL over $$(awk '$$2 == "xcheck_checked_cycles" {print $$3}' \
	  $(CHECKS_BUILD)/xcheck_rtl.log) cycles and in $(CHECKS_NETLIST) over $$(awk '$$2 == "xcheck_checked_cycles" {print $$3}' \
	  $(CHECKS_BUILD)/xcheck_netlist.log) cycles"

# bench variants from tests/cases/xcheck_faults.txt, each of which the netlist run must fail
xcheck-selftest: $(XCHECK_CELLS)/models.txt
	@mkdir -p $(CHECKS_BUILD)/selftest
	@test -f $(CHECKS_NETLIST) || { echo "SELFTEST FAIL: no netlist $(CHECKS_NETLIST)"; exit 1; }
	@status=0; index=0; \
	while IFS='|' read -r fault plusargs; do \
	  case "$$fault" in ''|'#'*) continue ;; esac; \
	  index=$$((index + 1)); \
	  log=$(CHECKS_BUILD)/selftest/xcheck_$$index.log; \
	  $(XCHECK_RUN) $(XCHECK_NETLIST_SOURCES) $$plusargs > $$log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && ! grep -q "^BENCH PASS" $$log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict xcheck '$$(echo $$fault)':$$plusargs, bench exits $$code, $$(grep -c 'is unknown' $$log) unknown values"; \
	done < tests/cases/xcheck_faults.txt; \
	[ $$index -gt 0 ] || { echo "SELFTEST FAIL: tests/cases/xcheck_faults.txt lists no variant"; exit 1; }; \
	[ $$status -eq 0 ] && echo "SELFTEST PASS" || { echo "SELFTEST FAIL"; exit 1; }

check-floorplan:
	python3 scripts/check_floorplan.py $(CHECKS_DEF) --config $(CHECKS_CONFIG)

# The floorplan's faults are planted in the placed DEF even for the final layout: they are the same
# in both, and eight reads of the routed DEF's wiring take minutes.
check-floorplan-selftest:
	python3 scripts/check_floorplan_selftest.py $(CHECKS_FLOW)/txs_place.def --config $(CHECKS_CONFIG) \
	  --out $(CHECKS_BUILD)/faults

utilization:
	python3 scripts/utilization.py $(CHECKS_DEF) --netlist $(CHECKS_SYNTH_NETLIST) --config $(CHECKS_CONFIG) \
	  $(if $(CHECKS_OWN_NETLIST),--own-netlist $(CHECKS_OWN_NETLIST))

gated-flops:
	@mkdir -p $(CHECKS_BUILD)
	@for design in $(CHECKS_DESIGNS); do \
	  DESIGN_FILE=$$design FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 4 scripts/gated_flops.tcl \
	    > $(CHECKS_BUILD)/gated_flops_$$(basename $$design).log 2>&1; status=$$?; \
	  echo "$$design: $$(grep -E '^FIGURE|^exempt|^GATED FLOPS' $(CHECKS_BUILD)/gated_flops_$$(basename $$design).log | tr '\n' ' ')"; \
	  [ $$status -eq 0 ] || { tail -3 $(CHECKS_BUILD)/gated_flops_$$(basename $$design).log; \
	    grep -q "^GATED FLOPS FAIL" $(CHECKS_BUILD)/gated_flops_$$(basename $$design).log \
	      || echo "GATED FLOPS FAIL: $$design can't be judged"; exit 1; }; \
	done

vt-share:
	python3 scripts/vt_share.py $(CHECKS_DEF)

# damaged copies of the layout from tests/cases/checks_faults.txt
CHECKS_SELFTEST_RUN = python3 scripts/checks_selftest.py --out $(CHECKS_BUILD)/selftest --def-file $(CHECKS_DEF) \
  --netlist $(CHECKS_NETLIST) --synth-netlist $(CHECKS_SYNTH_NETLIST) --config $(CHECKS_CONFIG)

utilization-selftest:
	$(CHECKS_SELFTEST_RUN) --check utilization

gated-flops-selftest:
	$(CHECKS_SELFTEST_RUN) --check gated-flops

vt-share-selftest:
	$(CHECKS_SELFTEST_RUN) --check vt-share

# Wire from each residual input pin through buffers and inverters to its registers (openroad),
# against a reference layout. The self-test mirrors one residual pin onto the east edge in a copy of
# the layout, which must fail against the layout itself. A configuration adds these to CHECKS.
RESIDUAL_DEF ?= $(CHECKS_DEF)
RESIDUAL_REFERENCE_DEF ?= $(LP_REFERENCE_DIR)/flow/txs_final.def
RESIDUAL_SELFTEST_PIN ?= resid_data[0]
RESIDUAL_SELFTEST = $(CHECKS_BUILD)/residual_selftest
RESIDUAL_RUN = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 1 flow/residual_wires.tcl
.PHONY: residual-wires residual-wires-selftest
residual-wires:
	@mkdir -p $(CHECKS_BUILD)
	@RESIDUAL_DEF=$(RESIDUAL_DEF) RESIDUAL_REFERENCE_DEF=$(RESIDUAL_REFERENCE_DEF) $(RESIDUAL_RUN) \
	  > $(CHECKS_BUILD)/residual_wires.log 2>&1; status=$$?; \
	grep -E "^(FIGURE|RESIDUAL)|longer than its reference" $(CHECKS_BUILD)/residual_wires.log; \
	[ $$status -eq 0 ] && grep -q "^RESIDUAL WIRES PASS" $(CHECKS_BUILD)/residual_wires.log \
	  || { grep -q "^RESIDUAL WIRES FAIL" $(CHECKS_BUILD)/residual_wires.log \
	    || { tail -3 $(CHECKS_BUILD)/residual_wires.log; echo "RESIDUAL WIRES FAIL: $(RESIDUAL_DEF) can't be judged"; }; \
	    exit 1; }

residual-wires-selftest:
	@rm -rf $(RESIDUAL_SELFTEST)
	@mkdir -p $(RESIDUAL_SELFTEST)
	@awk -v port='$(RESIDUAL_SELFTEST_PIN)' ' \
	  /^DIEAREA/ { mirror = $$3 + $$7 } \
	  $$1 == "-" && $$2 == port && $$4 == "NET" { inside = 1 } \
	  inside && ($$2 == "PLACED" || $$2 == "FIXED") { $$4 = mirror - $$4; inside = 0; moved = 1 } \
	  { print } \
	  END { exit !moved }' $(RESIDUAL_DEF) > $(RESIDUAL_SELFTEST)/moved.def \
	  || { echo "SELFTEST FAIL: no pin $(RESIDUAL_SELFTEST_PIN) in $(RESIDUAL_DEF)"; exit 1; }
	@RESIDUAL_DEF=$(RESIDUAL_DEF) RESIDUAL_REFERENCE_DEF=$(RESIDUAL_DEF) $(RESIDUAL_RUN) \
	  > $(RESIDUAL_SELFTEST)/control.log 2>&1; status=$$?; \
	grep "^RESIDUAL" $(RESIDUAL_SELFTEST)/control.log; \
	[ $$status -eq 0 ] && grep -q "^RESIDUAL WIRES PASS" $(RESIDUAL_SELFTEST)/control.log \
	  || { echo "SELFTEST FAIL: the layout against itself does not pass"; exit 1; }
	@RESIDUAL_DEF=$(RESIDUAL_SELFTEST)/moved.def RESIDUAL_REFERENCE_DEF=$(RESIDUAL_DEF) $(RESIDUAL_RUN) \
	  > $(RESIDUAL_SELFTEST)/moved.log 2>&1; status=$$?; \
	grep -E "^RESIDUAL|^PORT $(subst [,\[,$(subst ],\],$(RESIDUAL_SELFTEST_PIN))) " $(RESIDUAL_SELFTEST)/moved.log; \
	[ $$status -ne 0 ] && grep -q "^RESIDUAL WIRES FAIL: longest" $(RESIDUAL_SELFTEST)/moved.log \
	  && ! grep -q "^RESIDUAL WIRES PASS" $(RESIDUAL_SELFTEST)/moved.log \
	  || { echo "SELFTEST FAIL: $(RESIDUAL_SELFTEST_PIN) on the east edge is not caught"; exit 1; }
	@echo "SELFTEST PASS"

# clock insertion and skew of the routed layout at each corner (openroad), and the measurement's
# self-test on damaged copies from tests/cases/clock_tree_faults.txt
CLOCK_DEF ?= $(CHECKS_FLOW)/txs_final.def
CLOCK_SPEF ?= $(CHECKS_FLOW)/orfs/results/asap7/txs/base/6_final.spef
CLOCK_CORNERS ?= SS TT FF
CLOCK_SDC ?= constraints/txs_func.sdc
.PHONY: clock-tree clock-tree-selftest
ifeq ($(CHECKS_LAYOUT),final)
CHECKS += clock-tree
CHECKS_SELFTESTS += clock-tree-selftest
endif
clock-tree:
	mkdir -p $(CHECKS_BUILD)
	status=0; for corner in $(CLOCK_CORNERS); do \
	  log=$(CHECKS_BUILD)/clock_tree_$$corner.log; \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) \
	    FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 4 scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -q "^CLOCK TREE PASS" $$log || status=1; \
	  grep -E "^(FIGURE|CLOCK)" $$log || tail -5 $$log; \
	done; exit $$status

clock-tree-selftest:
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/clock_tree_selftest.tcl $(CLOCK_DEF) $(CLOCK_SPEF) \
	  tests/cases/clock_tree_faults.txt $(CHECKS_BUILD)/clock_faults

# the ECO stage's timing guard on the routed layout, run by laypnr through the flow's run target,
# with faster buffers planted on a short path at FF
ECO_SELFTEST_DIR = $(abspath $(CHECKS_BUILD)/eco_route)
.PHONY: eco-route-selftest
ifeq ($(CHECKS_LAYOUT),final)
CHECKS_SELFTESTS += eco-route-selftest
endif
eco-route-selftest:
	@rm -rf $(ECO_SELFTEST_DIR)
	@mkdir -p $(ECO_SELFTEST_DIR)
	@ECO_SELFTEST_DIR=$(ECO_SELFTEST_DIR) $(ORFS) LOG_DIR=$(ECO_SELFTEST_DIR) run \
	  RUN_SCRIPT=$(abspath scripts/eco_route_selftest.tcl) RUN_LOG_NAME_STEM=selftest > $(ECO_SELFTEST_DIR)/make.log 2>&1; \
	status=$$?; \
	grep -E "^ECO" $(ECO_SELFTEST_DIR)/make.log; \
	[ $$status -eq 0 ] && grep -q "^ECO SELFTEST PASS" $(ECO_SELFTEST_DIR)/make.log \
	  || { tail -5 $(ECO_SELFTEST_DIR)/make.log; echo "SELFTEST FAIL"; exit 1; }

# Read-back of the hand-off views: each Liberty view in a wrapper in sta against the routed layout's
# own port slacks in openroad, a session a mode and corner, and the LEF against the routed DEF; the
# self-test damages copies of the views from tests/cases/handoff_faults.txt. make handoff comes first.
# The routed layout is the DEF and SPEF given here, with its port slacks kept in HANDOFF_ROUTED.
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK ?= build/handoff_check
HANDOFF_DEF ?= $(CHECKS_FLOW)/txs_final.def
HANDOFF_CHECK_SPEF ?= $(HANDOFF_DIR)/txs.spef
HANDOFF_ROUTED ?= $(HANDOFF_CHECK)/routed
HANDOFF_LEFS = $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_DIFFERENCES ?= tests/cases/handoff_differences.txt
HANDOFF_CHECK_RUN = python3 scripts/handoff_check.py --routed $(HANDOFF_ROUTED) --def-file $(HANDOFF_DEF) \
  --spef $(HANDOFF_CHECK_SPEF) \
  --tech-lef $(HANDOFF_LEFS)/asap7_tech_1x_201209.lef \
  --cell-lef $(wildcard $(HANDOFF_LEFS)/asap7sc7p5t_28_*_1x_*.lef) $(HANDOFF_LEFS)/fakeram_256x128.lef \
  $(HANDOFF_LEFS)/fakeregfile_64x64.lef --differences $(HANDOFF_DIFFERENCES)
.PHONY: handoff-check handoff-check-selftest
handoff-check:
	@test -f $(HANDOFF_DIR)/MANIFEST.txt || { echo "HANDOFF CHECK FAIL: no $(HANDOFF_DIR)/MANIFEST.txt, make handoff first"; exit 1; }
	$(HANDOFF_CHECK_RUN) --views $(HANDOFF_DIR) --out $(HANDOFF_CHECK)/views

handoff-check-selftest:
	@test -f $(HANDOFF_DIR)/MANIFEST.txt || { echo "SELFTEST FAIL: no $(HANDOFF_DIR)/MANIFEST.txt, make handoff first"; exit 1; }
	$(HANDOFF_CHECK_RUN) --views $(HANDOFF_DIR) --out $(HANDOFF_CHECK)/views --routed-only
	python3 scripts/handoff_selftest.py --views $(HANDOFF_DIR) --faults tests/cases/handoff_faults.txt \
	  --out $(HANDOFF_CHECK)/selftest -- $(HANDOFF_CHECK_RUN) --routed-fixed
