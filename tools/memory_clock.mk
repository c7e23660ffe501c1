# Memory clock check of the low-power revision: Poppy runs of the locked top bench on a copy with a
# monitor bound into every memory wrapper; the project's Makefile includes this file.
#   memory-clock           every bench run on MEMCLK_SRC, the MEMCLK lines and MEMORY CLOCK PASS or FAIL
#   memory-clock-selftest  the check on the clean copy and on copies with each planted fault

MEMCLK_SRC ?= build/lp/src
MEMCLK_BUILD ?= build/lp/memory_clock
MEMCLK_RUNS = $(BENCH_RUNS) held
MEMCLK_THREADS ?= 2
MEMCLK_TIMEOUT ?= 600

# the self-test's clean copy and its planted faults: release 1.3's, or with MEMCLK_KIND=dense
# the derivative's
MEMCLK_KIND ?= lp
MEMCLK_COPY = build/$(MEMCLK_KIND)/src
MEMCLK_SELFTEST = build/$(MEMCLK_KIND)/memory_clock_selftest
MEMCLK_FAULTS = $(MEMCLK_KIND)_memory_gate_held $(MEMCLK_KIND)_memory_access_dropped

# The copy is taken as it stands. Every run goes on after a failing one, so that the report
# covers all of them; a run that fails, times out or prints no counts fails the check.
.PHONY: memory-clock memory-clock-selftest
memory-clock:
	@test -f $(MEMCLK_SRC)/tb/txs_tb.f \
	  || { echo "MEMORY CLOCK FAIL: no $(MEMCLK_SRC)/tb/txs_tb.f (make lp-sources writes the copy)"; exit 1; }
	@mkdir -p $(MEMCLK_BUILD)
	@rm -f $(MEMCLK_BUILD)/memory_clock.log $(foreach run,$(MEMCLK_RUNS),$(MEMCLK_BUILD)/$(run).log $(MEMCLK_BUILD)/$(run).status)
	@sed 's|^|$(MEMCLK_SRC)/|' $(MEMCLK_SRC)/tb/txs_tb.f > $(MEMCLK_BUILD)/txs_tb.f
	@cat tests/memory_clock/memory_clock.f >> $(MEMCLK_BUILD)/txs_tb.f
	@for run in $(MEMCLK_RUNS); do \
	  timeout $(MEMCLK_TIMEOUT) poppy sim -f $(MEMCLK_BUILD)/txs_tb.f --top txs_tb \
	    --threads $(MEMCLK_THREADS) --build-threads $(MEMCLK_THREADS) +test=$$run \
	    > $(MEMCLK_BUILD)/$$run.log 2>&1; \
	  echo $$? > $(MEMCLK_BUILD)/$$run.status; \
	done
	@python3 tests/memory_clock/memory_clock_report.py $(MEMCLK_BUILD) $(MEMCLK_RUNS) \
	  > $(MEMCLK_BUILD)/memory_clock.log 2>&1; status=$$?; \
	  cat $(MEMCLK_BUILD)/memory_clock.log; \
	  [ $$status -eq 0 ] && grep -q "^MEMORY CLOCK PASS" $(MEMCLK_BUILD)/memory_clock.log

# Each fault is applied to a fresh copy of the clean copy under a folder of its own, at the same
# path below it as in the repository, since the patches name the copy's path.
memory-clock-selftest:
	@test -f $(MEMCLK_COPY)/tb/txs_tb.f || { echo "SELFTEST FAIL: no $(MEMCLK_COPY) (make $(MEMCLK_KIND)-sources writes it)"; exit 1; }
	@rm -rf $(MEMCLK_SELFTEST)
	@mkdir -p $(MEMCLK_SELFTEST)
	@failed=""; \
	$(MAKE) --no-print-directory memory-clock MEMCLK_SRC=$(MEMCLK_COPY) MEMCLK_BUILD=$(MEMCLK_SELFTEST)/clean/check \
	  > $(MEMCLK_SELFTEST)/clean.log 2>&1; status=$$?; \
	verdict=$$(grep -E "^MEMORY CLOCK (PASS|FAIL)" $(MEMCLK_SELFTEST)/clean.log); \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -q "^MEMORY CLOCK PASS"; then \
	  echo "PASS clean copy: $$verdict"; \
	else \
	  echo "FAIL clean copy: $${verdict:-no verdict}"; failed="$$failed clean"; \
	fi; \
	for fault in $(MEMCLK_FAULTS); do \
	  case $$fault in \
	    *_memory_gate_held) expected="MEMORY CLOCK FAIL: edges without an access at " ;; \
	    *_memory_access_dropped) expected="MEMORY CLOCK FAIL: accesses without an edge at " ;; \
	  esac; \
	  root=$(MEMCLK_SELFTEST)/$$fault; \
	  mkdir -p $$root/$(dir $(MEMCLK_COPY)); \
	  cp -r $(MEMCLK_COPY) $$root/$(MEMCLK_COPY); \
	  if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d $$root < tests/faults/$$fault.patch \
	    > $$root/patch.log 2>&1 || grep -qE "succeeded at|fuzz|offset" $$root/patch.log; then \
	    cat $$root/patch.log; echo "FAIL $$fault: the patch does not apply cleanly"; failed="$$failed $$fault"; continue; \
	  fi; \
	  $(MAKE) --no-print-directory memory-clock MEMCLK_SRC=$$root/$(MEMCLK_COPY) MEMCLK_BUILD=$$root/check \
	    > $$root/check.log 2>&1; status=$$?; \
	  verdict=$$(grep -E "^MEMORY CLOCK (PASS|FAIL)" $$root/check.log); \
	  if [ $$status -ne 0 ] && echo "$$verdict" | grep -qF "$$expected"; then \
	    echo "PASS $$fault: $$verdict"; \
	  else \
	    echo "FAIL $$fault: $${verdict:-no verdict} (exit status $$status)"; failed="$$failed $$fault"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "SELFTEST FAIL:$$failed"; exit 1; fi; \
	echo "SELFTEST PASS: the clean copy passed and $(MEMCLK_FAULTS) failed of their own kind"
