# Power of the routed layout at full load, one block per four slots and idle, from bench activity on
# the RTL, standard cells and macros apart, and the specification's ratios of standard-cell power;
# the project's Makefile includes this file.
#   power   needs the final layout; make -j3 power runs the three power analyses at once

POWER_BUILD ?= build/power
POWER_FLOW ?= build/flow
POWER_DEF ?= $(POWER_FLOW)/txs_final.def
POWER_SPEF ?= $(POWER_FLOW)/orfs/results/asap7/txs/base/6_final.spef
POWER_SDC ?= constraints/txs_func.sdc
POWER_THREADS ?= 1
# more plusargs of every bench run, such as a speed grade's +period_ns
POWER_PLUSARGS ?=
# 1: memory outputs from the bench, which the releases up to 1.2 left without activity
POWER_MEMORY_OUTPUTS ?= 0
# 1: power by unit and class, and of each memory clock port, in the runs listed
POWER_BREAKDOWN ?= 0
POWER_BREAKDOWN_RUNS ?= full
FLOW_HOME ?= /opt/orfs/flow

# bench runs and their tests
POWER_RUNS = full quarter idle
POWER_TEST_full ?= workload
POWER_TEST_quarter ?= quarter
POWER_TEST_idle ?= idle

# The activity has to come from the RTL that the layout was made from: synthesis keeps a copy of
# it beside the netlist. Without that copy rtl/ stands in, and power.tcl fails when the register
# names of the two part.
POWER_RTL_COPY = $(POWER_FLOW)/synth/rtl
POWER_RTL ?= $(if $(wildcard $(POWER_RTL_COPY)/sources.txt), \
  $(addprefix $(POWER_RTL_COPY)/,$(notdir $(shell cat $(POWER_RTL_COPY)/sources.txt))), \
  rtl/txs_pkg.sv $(filter-out rtl/txs_pkg.sv,$(wildcard rtl/*.sv)))
POWER_BENCH = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv \
  model/txs_model_pkg.sv tb/txs_tb_pkg.sv tb/txs_tb.sv tb/txs_power_tb.sv

.PHONY: power FORCE

# bench with an activity dump; another list of sources builds it again
POWER_SOURCES = $(POWER_BUILD)/sources.txt
POWER_SIM = $(POWER_BUILD)/sim/txs_power_tb
$(POWER_SOURCES): FORCE
	@mkdir -p $(POWER_BUILD)
	@echo $(POWER_RTL) $(POWER_BENCH) | cmp -s - $@ || echo $(POWER_RTL) $(POWER_BENCH) > $@

$(POWER_SIM): $(POWER_SOURCES) $(POWER_RTL) $(POWER_BENCH)
	verilator --binary --timing --trace-vcd -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module txs_power_tb \
	  -Mdir $(POWER_BUILD)/sim -o txs_power_tb $(POWER_RTL) $(POWER_BENCH) > $(POWER_BUILD)/sim.log 2>&1 \
	  || (tail -20 $(POWER_BUILD)/sim.log; exit 1)

# Each test runs twice: first for its verdict and its load window, then with the dump of that window.
POWER_ACTIVITIES = $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run).activity)
$(POWER_ACTIVITIES): $(POWER_BUILD)/%.activity: $(POWER_SIM) scripts/vcd_activity.py
	$(POWER_SIM) +test=$(POWER_TEST_$*) $(POWER_PLUSARGS) > $(POWER_BUILD)/$*_bench.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/$*_bench.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_BUILD)/$*_bench.log || { tail -20 $(POWER_BUILD)/$*_bench.log; exit 1; }
	start=$$(awk '$$1 == "FIGURE" && $$2 == "load_start_ns" {print $$3}' $(POWER_BUILD)/$*_bench.log); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "load_end_ns" {print $$3}' $(POWER_BUILD)/$*_bench.log); \
	[ -n "$$start" ] && [ -n "$$end" ] || { echo "power: the $(POWER_TEST_$*) run prints no load window"; exit 1; }; \
	echo "$*: test $(POWER_TEST_$*), window $$start to $$end ns"; \
	$(POWER_SIM) +test=$(POWER_TEST_$*) $(POWER_PLUSARGS) +dump_file=$(POWER_BUILD)/$*.vcd +dump_start_ns=$$start +dump_end_ns=$$end \
	  > $(POWER_BUILD)/$*_dump.log 2>&1 || { tail -20 $(POWER_BUILD)/$*_dump.log; exit 1; }; \
	python3 scripts/vcd_activity.py $(POWER_BUILD)/$*.vcd --scope txs_power_tb.bench.dut \
	  --start-ns $$start --end-ns $$end --out $@.part
	rm -f $(POWER_BUILD)/$*.vcd
	mv $@.part $@

# power of each run on the routed layout
POWER_LOGS = $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run).power)
POWER_SCRIPTS = scripts/power.tcl scripts/power_annotate.tcl scripts/power_breakdown.tcl
$(POWER_LOGS): $(POWER_BUILD)/%.power: $(POWER_BUILD)/%.activity $(POWER_SCRIPTS) $(POWER_DEF) $(POWER_SPEF) $(POWER_SDC)
	POWER_RUN=$* POWER_TEST=$(POWER_TEST_$*) POWER_ACTIVITY=$< POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	  POWER_MEMORY_OUTPUTS=$(POWER_MEMORY_OUTPUTS) POWER_BREAKDOWN=$(if $(filter $*,$(POWER_BREAKDOWN_RUNS)),$(POWER_BREAKDOWN),0) \
	  POWER_BREAKDOWN_TABLE=$(POWER_BUILD)/$*_breakdown.txt \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads $(POWER_THREADS) scripts/power.tcl > $@.part 2>&1 \
	  || { grep -E "^POWER FAIL|^Error" $@.part; echo "power: see $@.part"; exit 1; }
	grep -E "^POWER (clock |registers|pins with|output ports|gated|gates whose|register clock|memory (outputs|ports)|breakdown class|run)" $@.part
	mv $@.part $@

power: $(POWER_LOGS)
	python3 scripts/power_ratio.py --full $(POWER_BUILD)/full.power --quarter $(POWER_BUILD)/quarter.power \
	  --idle $(POWER_BUILD)/idle.power

# the ratio check and the activity table on the written logs and dump of tests/cases/checks_faults.txt
.PHONY: power-selftest
power-selftest:
	python3 scripts/checks_selftest.py --check power-ratio --check vcd-activity --out $(POWER_BUILD)/selftest

# The chain on the routed layout, from damaged activity: the full-load activity given as the idle
# run's must fail the ratio check, and activity whose cost-engine registers are renamed must fail
# the power analysis. Each is a power analysis of some minutes, so make signoff runs this and
# power-selftest does not.
POWER_SELFTEST = $(POWER_BUILD)/selftest
POWER_ANALYSIS = POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) FLOW_HOME=$(FLOW_HOME) \
  POWER_MEMORY_OUTPUTS=$(POWER_MEMORY_OUTPUTS) openroad -exit -no_splash -threads $(POWER_THREADS) scripts/power.tcl

.PHONY: power-selftest-layout
power-selftest-layout: $(POWER_BUILD)/full.power $(POWER_BUILD)/quarter.power $(POWER_BUILD)/idle.activity
	@mkdir -p $(POWER_SELFTEST)
	@sed 's/^u_cost_engine\./u_renamed./' $(POWER_BUILD)/idle.activity > $(POWER_SELFTEST)/renamed.activity
	@POWER_RUN=idle POWER_TEST=$(POWER_TEST_idle) POWER_ACTIVITY=$(POWER_BUILD)/full.activity $(POWER_ANALYSIS) > $(POWER_SELFTEST)/idle_from_full.power 2>&1 & \
	POWER_RUN=idle POWER_TEST=$(POWER_TEST_idle) POWER_ACTIVITY=$(POWER_SELFTEST)/renamed.activity $(POWER_ANALYSIS) > $(POWER_SELFTEST)/renamed.power 2>&1 & \
	wait
	@status=0; \
	python3 scripts/power_ratio.py --full $(POWER_BUILD)/full.power --quarter $(POWER_BUILD)/quarter.power \
	  --idle $(POWER_SELFTEST)/idle_from_full.power > $(POWER_SELFTEST)/idle_from_full.ratio 2>&1; code=$$?; \
	if [ $$code -eq 1 ] && grep -q "^POWER RATIO FAIL: idle is" $(POWER_SELFTEST)/idle_from_full.ratio; then \
	  echo "PASS full-load activity as the idle run's: $$(grep '^FIGURE idle_pct' $(POWER_SELFTEST)/idle_from_full.ratio), ratio check exits 1"; \
	else echo "FAIL full-load activity as the idle run's: ratio check exits $$code"; status=1; fi; \
	if grep -q "^POWER FAIL: only" $(POWER_SELFTEST)/renamed.power && ! grep -q "^POWER run" $(POWER_SELFTEST)/renamed.power; then \
	  echo "PASS renamed cost-engine registers: $$(grep '^POWER registers matched' $(POWER_SELFTEST)/renamed.power)"; \
	else echo "FAIL renamed cost-engine registers: the power analysis gives a figure"; status=1; fi; \
	[ $$status -eq 0 ] && echo "SELFTEST PASS" || { echo "SELFTEST FAIL"; exit 1; }
