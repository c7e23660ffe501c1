# Power of the compact derivative against release 1.3 and release 1.1's baseline; the project's
# Makefile includes this file.

DENSE_POWER ?= build/dense/power
LP_POWER ?= build/lp/power
LP_BASELINE ?= build/lp/baseline

.PHONY: dense-power-judge dense-power-judge-selftest
dense-power-judge:
	python3 scripts/dense_power_judge.py --power $(DENSE_POWER) --release $(LP_POWER) --baseline $(LP_BASELINE)

# bad derivatives written from release 1.3's logs
dense-power-judge-selftest:
	python3 scripts/dense_power_judge.py --selftest --release $(LP_POWER) --baseline $(LP_BASELINE) \
	  --out $(DENSE_POWER)/judge_selftest
