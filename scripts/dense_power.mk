# Power of the compact derivative against release 1.3 and release 1.1's baseline; the project's
# Makefile includes this file.

DENSE_POWER ?= build/dense/power
LP_BASELINE ?= build/lp/baseline

.PHONY: dense-power-judge dense-power-judge-selftest
dense-power-judge:
	python3 scripts/dense_power_judge.py --power $(DENSE_POWER) --release $(LP_REFERENCE_DIR)/power --baseline $(LP_BASELINE)

# bad derivatives written from release 1.3's logs
dense-power-judge-selftest:
	python3 scripts/dense_power_judge.py --selftest --release $(LP_REFERENCE_DIR)/power --baseline $(LP_BASELINE) \
	  --out $(DENSE_POWER)/judge_selftest

# Release 1.3's rebuilt layout as the power reference: only when it is the layout of the table of
# release checksums, then measured at TT with the memory outputs' activity. It is called with
# LP_REFERENCE_VARS, so that the power variables name the reference's folder.
RELEASE_TABLE ?= runs/release_checksums.csv
.PHONY: lp-reference
lp-reference:
	test "$(LP_DIR)" = "$(LP_REFERENCE_DIR)" || { echo "lp-reference: call it with $(LP_REFERENCE_VARS)"; exit 1; }
	python3 scripts/release_checksums.py check --table $(RELEASE_TABLE) --build $(LP_REFERENCE_BUILD) 1.3 \
	  || { echo "lp-reference: release 1.3's rebuilt layout is not the one of $(RELEASE_TABLE), so it is no power reference"; exit 1; }
	$(MAKE) -j3 power $(LP_POWER_VARS)
