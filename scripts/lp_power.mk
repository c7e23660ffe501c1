# Power of the low-power revision against release 1.1's layout measured the same way; the
# project's Makefile includes this file.
#   lp-baseline               release 1.1's ECO layout at TT with the memory outputs' activity,
#                             full, quarter and idle, and the breakdown at full load
#   lp-power-judge            the revision's logs (LP_POWER) against the baseline's (LP_BASELINE)
#   lp-power-judge-selftest   the judge on written logs with a figure over its bar

LP_POWER ?= build/lp/power
LP_BASELINE ?= build/lp/baseline

# Release 1.1's sources, bench and layout as its own power runs take them. The later assignments
# on the command line override those of ECO_POWER_VARS.
LP_BASELINE_VARS = $(ECO_POWER_VARS) POWER_BUILD=$(LP_BASELINE) POWER_RUNS="full quarter idle" \
  POWER_MEMORY_OUTPUTS=1 POWER_BREAKDOWN=1 POWER_BREAKDOWN_RUNS=full

.PHONY: lp-baseline lp-power-judge lp-power-judge-selftest
lp-baseline:
	@test -f $(ECO_LAYOUT)/txs_eco.def || { echo "lp-baseline: no release 1.1 layout, make eco first"; exit 1; }
	$(MAKE) --no-print-directory -j3 $(LP_BASELINE_VARS) $(foreach run,full quarter idle,$(LP_BASELINE)/$(run).power)
	python3 scripts/power_ratio.py --full $(LP_BASELINE)/full.power --quarter $(LP_BASELINE)/quarter.power \
	  --idle $(LP_BASELINE)/idle.power
	cat $(LP_BASELINE)/full_breakdown.txt
	grep -h "^POWER memory port" $(LP_BASELINE)/full.power

lp-power-judge:
	python3 scripts/lp_power_judge.py --power $(LP_POWER) --baseline $(LP_BASELINE)

lp-power-judge-selftest:
	python3 scripts/lp_power_judge.py --selftest --baseline $(LP_BASELINE) --out $(LP_BASELINE)/judge_selftest
