# Scan shift simulation of the routed netlist in Poppy; the project's Makefile includes this file.
#   scan-shift           flushes every chain of 6_final.v as the stitching's chain file lists them
#   scan-shift-selftest  the same run on damaged copies from tests/cases/scan_faults.txt, each of
#                        which must fail

SCAN_FLOW ?= $(FLOW_BUILD)
SCAN_RESULTS = $(SCAN_FLOW)/orfs/results/asap7/txs/base
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_BUILD ?= $(SCAN_FLOW)/scan_shift
FLOW_HOME ?= /opt/orfs/flow

# Kit cell models as a run-time file in the build folder; the clock gate and the macros come from
# the project's own models.
SCAN_CELLS = $(SCAN_BUILD)/cells.v
SCAN_MODELS = $(SCAN_CELLS) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv
SCAN_THREADS ?= 4
SCAN_SIM = poppy sim -nospecify --seed 1 --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
  --top txs_scan_tb +chains=$(SCAN_CHAINS)

.PHONY: scan-shift scan-shift-selftest scan-cells
scan-cells:
	mkdir -p $(SCAN_BUILD)
	python3 scripts/scan_cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SCAN_CELLS) \
	  --leave-out ICGx1_ASAP7_75t_R

scan-shift: scan-cells
	test -f $(SCAN_CHAINS) || (echo "scan-shift: no chain file $(SCAN_CHAINS)"; exit 1)
	start=$$(date +%s); \
	$(SCAN_SIM) $(SCAN_MODELS) $(SCAN_NETLIST) scripts/txs_scan_tb.sv > $(SCAN_BUILD)/scan_shift.log 2>&1; \
	status=$$?; echo "scan-shift: $$(( $$(date +%s) - start )) s"; \
	grep -E "^chain |^SCAN " $(SCAN_BUILD)/scan_shift.log; \
	[ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SCAN_BUILD)/scan_shift.log || (tail -5 $(SCAN_BUILD)/scan_shift.log; exit 1)

# The netlist as routed must pass, and every damaged copy must end with SCAN FAIL and a nonzero exit.
scan-shift-selftest: scan-cells
	rm -rf $(SCAN_BUILD)/faults
	python3 scripts/scan_faults.py $(SCAN_NETLIST) $(SCAN_CHAINS) --out $(SCAN_BUILD)/faults > $(SCAN_BUILD)/faults.txt \
	  || (cat $(SCAN_BUILD)/faults.txt; exit 1)
	status=0; \
	if $(SCAN_SIM) $(SCAN_MODELS) $(SCAN_NETLIST) scripts/txs_scan_tb.sv > $(SCAN_BUILD)/faults/original.log 2>&1 \
	  && grep -q "^SCAN PASS" $(SCAN_BUILD)/faults/original.log; then \
	  echo "PASS original netlist: $$(grep "^SCAN PASS" $(SCAN_BUILD)/faults/original.log)"; \
	else \
	  echo "FAIL original netlist: the simulation did not pass"; status=1; \
	fi; \
	while IFS='|' read -r netlist name edit; do \
	  log=$${netlist%.v}.log; \
	  if $(SCAN_SIM) $(SCAN_MODELS) $$netlist scripts/txs_scan_tb.sv < /dev/null > $$log 2>&1 || ! grep -q "^SCAN FAIL" $$log; then \
	    echo "FAIL fault '$$name': the simulation did not fail"; status=1; \
	  else \
	    echo "PASS fault '$$name': $$(grep -E '^chain .*wrong \(' $$log | tr '\n' ' ')"; \
	  fi; \
	done < $(SCAN_BUILD)/faults.txt; \
	[ $$(wc -l < $(SCAN_BUILD)/faults.txt) -gt 0 ] || status=1; \
	if [ $$status -eq 0 ]; then echo "SELFTEST PASS"; else echo "SELFTEST FAIL"; exit 1; fi

# The routed netlist holds the chains with their buffers, so the simulation joins the own checks
# on the final layout only.
ifeq ($(CHECKS_LAYOUT),final)
CHECKS += scan-shift
CHECKS_SELFTESTS += scan-shift-selftest
endif
