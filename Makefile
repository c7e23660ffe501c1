# TXS: simulation, layout, own checks and sign-off

SIGNOFF_CONFIG = signoff/txs.toml
SIGNOFF_THREADS ?= 8

# the flow scripts read the platform from the environment
export FLOW_HOME ?= /opt/orfs/flow

# The landing test, on the delivered release: the derivative's copy is written first, and its
# function checks then run beside its layout to placement.
.PHONY: test function eco-function grade-function lp-function dense-function layout-checks dense-layout-checks
test:
	$(MAKE) -j1 dense-sources
	$(MAKE) -j1 lp-sources $(LP_REFERENCE_VARS)
	$(MAKE) -j2 dense-function dense-layout-checks

# release 1.0's layout to global placement and what is judged on it; the flow itself runs one step
# at a time, since its stages share files
layout-checks: model-test
	$(MAKE) -j1 place
	$(MAKE) -j1 early
	$(MAKE) -j1 equiv
	$(MAKE) -j1 checks CHECKS_LAYOUT=place
	$(MAKE) -j1 checks-selftest CHECKS_LAYOUT=place

# The same for the derivative, from its copy, in its outline with release 1.0's pins from the
# committed table. The utilization check reads release 1.3's synthesized netlist, from which the
# outline was made, beside the derivative's own.
dense-layout-checks: model-test
	$(MAKE) -j1 lp-synth $(LP_REFERENCE_VARS)
	$(MAKE) -j1 dense-place
	$(MAKE) -j1 early $(DENSE_FLOW_VARS)
	$(MAKE) -j1 equiv $(DENSE_FLOW_VARS)
	$(MAKE) -j1 checks CHECKS_LAYOUT=place $(DENSE_CHECKS_VARS) CHECKS_NETLIST=$(DENSE_FLOW)/synth/txs.v
	$(MAKE) -j1 checks-selftest CHECKS_LAYOUT=place $(DENSE_CHECKS_VARS) CHECKS_NETLIST=$(DENSE_FLOW)/synth/txs.v

include tools/sim.mk
include tools/eco_sim.mk
include tools/flow.mk
include tools/eco.mk
include tools/grade.mk
include tools/lp.mk
include tools/dense.mk
include tools/memory_clock.mk
include tools/checks.mk
include tools/scan.mk
include scripts/power.mk
include scripts/lp_power.mk
include scripts/dense_power.mk
include scripts/rebuild.mk

# Release 1.0's testbench, coverage, mutants, planted faults and the locked limits. The earlier
# releases' function checks below run in a chain, one at a time; tb/pending lists the extremes run
# that each of them fails.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function -j $(SIGNOFF_THREADS)

# The same on the release 1.1 ECO's patched copy, after those of release 1.0. Coverage is left to
# the release's RTL, which the patch changes by one term.
ECO_CONFIG = signoff/txs_eco.toml
eco-function: function
	$(MAKE) -j1 eco-sources
	test -f eco/txs_eco.json || { echo "eco-function: no eco/txs_eco.json"; exit 1; }
	test -d build/eco/src || { echo "eco-function: make eco-sources made no build/eco/src"; exit 1; }
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,faults --out build/signoff/eco_function -j $(SIGNOFF_THREADS)

# The speed grade's lock and design checks on its copy, after those of release 1.1. While the
# grade's sources are release 1.1's (no GRADE_PATCHES), the bench, mutants and faults of release
# 1.1 stand for them; with a patch of the grade's own they run on its copy as well.
GRADE_CONFIG = signoff/txs_1200.toml
GRADE_FUNCTION_CHECKS = lock,design$(if $(strip $(GRADE_PATCHES)),$(comma)bench$(comma)mutants$(comma)faults)
grade-function: eco-function
	$(MAKE) -j1 grade-sources
	test -f grade/txs_1200.json || { echo "grade-function: no grade/txs_1200.json"; exit 1; }
	test -d build/grade/src || { echo "grade-function: make grade-sources made no build/grade/src"; exit 1; }
	signoff run $(GRADE_CONFIG) --only $(GRADE_FUNCTION_CHECKS) --out build/signoff/grade_function -j $(SIGNOFF_THREADS)

# The low-power revision's lock and design checks and the locked bench on its copy, after those
# of the speed grade. The mutants and faults run in the release's sign-off.
LP_CONFIG = signoff/txs_lp.toml
lp-function: grade-function
	$(MAKE) -j1 lp-sources
	test -f eco/txs_lp.json || { echo "lp-function: no eco/txs_lp.json"; exit 1; }
	test -d build/lp/src || { echo "lp-function: make lp-sources made no build/lp/src"; exit 1; }
	signoff run $(LP_CONFIG) --only lock,design,bench --out build/signoff/lp_function -j $(SIGNOFF_THREADS)

# The compact derivative's lock, design, bench, coverage and mutants on its copy, and the
# clock-gating bench there. The planted faults run in the release's sign-off.
DENSE_SIGNOFF_CONFIG = signoff/txs_dense.toml
dense-function:
	test -f eco/txs_dense.json || { echo "dense-function: no eco/txs_dense.json"; exit 1; }
	test -d build/dense/src || { echo "dense-function: no build/dense/src, make dense-sources"; exit 1; }
	signoff run $(DENSE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/dense_function \
	  -j $(SIGNOFF_THREADS)
	$(MAKE) -j1 dense-gating

# Small picture of the routed layout for the README: cells and macros, the upper power mesh half
# transparent, and the clock trunks and H-trees widened and drawn in one colour on top. For the
# ECO layout (make readme-picture-eco), the speed grade's (make readme-picture-grade) and the
# low-power revision's (make readme-picture-lp) the spare groups are drawn in a second colour.
PICTURE_DIR = build/picture
PICTURE_DEF ?= $(FINAL_DEF)
PICTURE_OUT ?= doc/txs_final.png
PICTURE_SPARES ?=
.PHONY: readme-picture readme-picture-eco readme-picture-grade readme-picture-lp readme-picture-dense
readme-picture:
	mkdir -p $(PICTURE_DIR)
	FLOW_DEF=$(PICTURE_DEF) FLOW_IMAGE_PREFIX=$(PICTURE_DIR)/txs QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/picture_final.tcl > $(PICTURE_DIR)/picture.log 2>&1
	# The viewer has once drawn the cells' picture empty under load; such a picture is refused.
	test $$(stat -c %s $(PICTURE_DIR)/txs_cells.png) -gt 200000 \
	  || { echo "readme-picture: the cells' picture came out empty, draw it again"; exit 1; }
	convert $(PICTURE_DIR)/txs_clock.png -colorspace HSL -channel G -separate +channel -threshold 25% \
	  -morphology Dilate Disk:1.5 $(PICTURE_DIR)/txs_clock_mask.png
	convert $(PICTURE_DIR)/txs_cells.png \
	  \( $(PICTURE_DIR)/txs_power.png -transparent black -channel A -evaluate multiply 0.5 +channel \) -composite \
	  \( $(PICTURE_DIR)/txs_cells.png -fill "#ffd000" -colorize 100 \) $(PICTURE_DIR)/txs_clock_mask.png -composite \
	  $(PICTURE_DIR)/txs_composite.png
	if [ -n "$(PICTURE_SPARES)" ]; then \
	  FLOW_DEF=$(PICTURE_DEF) FLOW_IMAGE_PREFIX=$(PICTURE_DIR)/txs QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(FLOW_THREADS) flow/picture_spares.tcl > $(PICTURE_DIR)/spares.log 2>&1 \
	    || { tail -3 $(PICTURE_DIR)/spares.log; exit 1; }; \
	  convert $(PICTURE_DIR)/txs_spares.png $(PICTURE_DIR)/txs_spares_empty.png -alpha off -compose difference -composite \
	    -colorspace Gray -threshold 10% -morphology Dilate Disk:4 $(PICTURE_DIR)/txs_spares_mask.png; \
	  convert $(PICTURE_DIR)/txs_composite.png \( $(PICTURE_DIR)/txs_cells.png -fill "#ff30ff" -colorize 100 \) \
	    $(PICTURE_DIR)/txs_spares_mask.png -composite $(PICTURE_DIR)/txs_composite.png; \
	fi
	convert $(PICTURE_DIR)/txs_composite.png -resize 600x -colors 64 $(PICTURE_OUT)

readme-picture-eco:
	$(MAKE) --no-print-directory readme-picture PICTURE_DEF=$(ECO_LAYOUT)/txs_eco.def PICTURE_SPARES=1 \
	  PICTURE_OUT=doc/txs_eco.png

readme-picture-grade:
	$(MAKE) --no-print-directory readme-picture PICTURE_DEF=$(GRADE_FLOW)/txs_final.def PICTURE_SPARES=1 \
	  PICTURE_OUT=doc/txs_1200.png

readme-picture-lp:
	$(MAKE) --no-print-directory readme-picture PICTURE_DEF=$(LP_FLOW)/txs_final.def PICTURE_SPARES=1 \
	  PICTURE_OUT=doc/txs_lp.png

readme-picture-dense:
	$(MAKE) --no-print-directory readme-picture PICTURE_DEF=$(DENSE_FLOW)/txs_final.def PICTURE_SPARES=1 \
	  PICTURE_OUT=doc/txs_dense.png

# Release 1.4.1, the repaired compact derivative of the low-power part, from a clean build: the 1.0
# layout rebuilt and checked against run record r9 (its DEF is the derivative's frozen start, and
# the committed pin table must be its pins), release 1.1's ECO layout rebuilt and measured as the
# power baseline, releases 1.0, 1.1 and 1.3 as rebuilt compared with the table of release
# checksums, release 1.3's layout rebuilt without the repair in a folder of its own
# (LP_REFERENCE_VARS), checked against its entry in the table of release checksums and measured
# as the power reference, the derivative's copy and layout, the sign-off
# command on signoff/txs_dense.toml with the release bars, the own checks and their self-tests on
# the derivative's layout, the memory clock check over every bench run on the derivative's copy
# and its self-test, the power against the ratios, release 1.3 and the baseline, and the 1.4.1
# hand-off views read back. Every part runs, and the target fails if any part failed.
signoff:
	$(MAKE) -j1 final
	$(MAKE) -j1 eco-sources
	$(MAKE) -j1 eco
	$(MAKE) -j1 lp-baseline
	$(MAKE) -j1 lp-sources $(LP_REFERENCE_VARS)
	$(MAKE) -j1 lp-final $(LP_REFERENCE_VARS)
	$(MAKE) -j1 lp-reference $(LP_REFERENCE_VARS)
	$(MAKE) -j1 dense-sources
	$(MAKE) -j1 dense-final
	failed=""; \
	python3 scripts/release_checksums.py check --table $(RELEASE_TABLE) --build build 1.0 1.1 || failed="$$failed rebuilt-releases"; \
	python3 scripts/release_checksums.py check --table $(RELEASE_TABLE) --build $(LP_REFERENCE_BUILD) 1.3 || failed="$$failed rebuilt-release-1.3"; \
	$(MAKE) -j1 dense-pin-table-check || failed="$$failed pin-table"; \
	signoff run $(DENSE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/txs_dense -j $(SIGNOFF_THREADS) || failed="$$failed signoff"; \
	$(MAKE) -j1 dense-checks || failed="$$failed checks"; \
	$(MAKE) -j1 dense-checks-selftest || failed="$$failed checks-selftest"; \
	$(MAKE) -j1 dense-gate-figures || failed="$$failed gate-figures"; \
	$(MAKE) -j1 dense-memory-clock || failed="$$failed memory-clock"; \
	$(MAKE) -j1 memory-clock-selftest MEMCLK_KIND=dense || failed="$$failed memory-clock-selftest"; \
	$(MAKE) -j1 dense-power || failed="$$failed power"; \
	$(MAKE) -j1 dense-power-selftest || failed="$$failed power-selftest"; \
	$(MAKE) -j1 dense-handoff || failed="$$failed handoff"; \
	$(MAKE) -j1 handoff-check $(DENSE_HANDOFF_VARS) || failed="$$failed handoff-check"; \
	$(MAKE) -j1 handoff-check-selftest $(DENSE_HANDOFF_VARS) || failed="$$failed handoff-check-selftest"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed parts:$$failed"; exit 1; fi; \
	echo "make signoff: releases 1.0, 1.1 and 1.3 rebuilt equal to the table, and release 1.4.1 passed the sign-off command, the own checks and their self-tests, the memory clock check and its self-test, the power ratios and the comparison with releases 1.3 and 1.1, and the hand-off read-back"

# Release 1.3.1 (make signoff-1.3.1), the repaired low-power revision of the 1.06 GHz part, from a
# clean build: the 1.0 layout rebuilt and checked against run record r9 (its DEF is the revision's
# frozen start and its pins the revision's pins), release 1.1's ECO layout rebuilt and measured
# with the memory outputs' activity as the baseline, the revision's copy with the step-of-0 repair
# and its layout, the sign-off command on signoff/txs_lp.toml with the release bars, the own checks
# and their self-tests on the revision's layout, the memory clock check over every bench run and
# its self-test, the power against the ratios and the baseline, and the 1.3.1 hand-off views read
# back. Every part runs, and the target fails if any part failed.
signoff-1.3.1:
	$(MAKE) -j1 final
	$(MAKE) -j1 eco-sources
	$(MAKE) -j1 eco
	$(MAKE) -j1 lp-baseline
	$(MAKE) -j1 lp-sources
	$(MAKE) -j1 lp-final
	failed=""; \
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/txs_lp -j $(SIGNOFF_THREADS) || failed="$$failed signoff"; \
	$(MAKE) -j1 lp-checks || failed="$$failed checks"; \
	$(MAKE) -j1 lp-checks-selftest || failed="$$failed checks-selftest"; \
	$(MAKE) -j1 lp-gate-figures || failed="$$failed gate-figures"; \
	$(MAKE) -j1 memory-clock || failed="$$failed memory-clock"; \
	$(MAKE) -j1 memory-clock-selftest || failed="$$failed memory-clock-selftest"; \
	$(MAKE) -j1 lp-power || failed="$$failed power"; \
	$(MAKE) -j1 lp-power-selftest || failed="$$failed power-selftest"; \
	$(MAKE) -j1 lp-handoff || failed="$$failed handoff"; \
	$(MAKE) -j1 handoff-check $(LP_HANDOFF_VARS) || failed="$$failed handoff-check"; \
	$(MAKE) -j1 handoff-check-selftest $(LP_HANDOFF_VARS) || failed="$$failed handoff-check-selftest"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.3.1: failed parts:$$failed"; exit 1; fi; \
	echo "make signoff-1.3.1: release 1.3.1 passed the sign-off command, the own checks and their self-tests, the memory clock check and its self-test, the power ratios and the comparison with release 1.1, and the hand-off read-back"

# Release 1.2.1, the repaired 1.2 GHz speed grade (make signoff-1.2.1), from a clean build: the 1.0
# layout rebuilt and checked against run record r9 (its DEF is the grade's frozen start and its
# pins the grade's pins), the grade's copy with the step-of-0 repair and its layout, the sign-off
# command on signoff/txs_1200.toml with the release bars, the own checks and their self-tests on
# the grade's layout, its power against the ratios and the energy budget, the routed SLVT swap's
# self-test and the 1.2.1 hand-off views read back. Every part runs, and the target fails if any
# part failed.
signoff-1.2.1:
	$(MAKE) -j1 final
	$(MAKE) -j1 eco-base
	$(MAKE) -j1 grade-sources
	$(MAKE) -j1 grade-final
	failed=""; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/txs_1200 -j $(SIGNOFF_THREADS) || failed="$$failed signoff"; \
	$(MAKE) -j1 grade-checks || failed="$$failed checks"; \
	$(MAKE) -j1 grade-checks-selftest || failed="$$failed checks-selftest"; \
	$(MAKE) -j1 grade-power || failed="$$failed power"; \
	$(MAKE) -j1 grade-power-selftest || failed="$$failed power-selftest"; \
	$(MAKE) -j1 grade-swap-selftest || failed="$$failed swap-selftest"; \
	$(MAKE) -j1 grade-handoff || failed="$$failed handoff"; \
	$(MAKE) -j1 handoff-check $(GRADE_HANDOFF_VARS) || failed="$$failed handoff-check"; \
	$(MAKE) -j1 handoff-check-selftest $(GRADE_HANDOFF_VARS) || failed="$$failed handoff-check-selftest"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.2.1: failed parts:$$failed"; exit 1; fi; \
	echo "make signoff-1.2.1: release 1.2.1 passed the sign-off command, the own checks and their self-tests, the power ratios and budget, the swap's self-test and the hand-off read-back"

# Release 1.1 (make signoff-1.1) from a clean build: the 1.0 layout rebuilt and checked against run record r9, the
# ECO stage on it, the sign-off command on the ECO configuration with the release bars, the
# stage's self-test, the project's own checks and their self-tests on the ECO layout, its power
# against release 1.0, the reason run on 1.0, and the 1.1 hand-off views read back. Every part
# runs, and the target fails if any part failed.
SIGNOFF_FLAGS ?= --release
ECO_CHECKS_VARS = CHECKS_BUILD=$(ECO_DIR)/checks CHECKS_DEF=$(ECO_LAYOUT)/txs_eco.def \
  CHECKS_NETLIST=$(ECO_LAYOUT)/txs_eco.v CHECKS_SYNTH_NETLIST=$(ECO_SYNTH) CHECKS_RTL="$(ECO_RTL)" \
  CLOCK_DEF=$(ECO_LAYOUT)/txs_eco.def CLOCK_SPEF=$(ECO_LAYOUT)/txs_eco.spef SCAN_NETLIST=$(ECO_LAYOUT)/txs_eco.v \
  SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt SCAN_BUILD=$(ECO_DIR)/scan_shift
ECO_HANDOFF_VARS = HANDOFF_RELEASE=1.1 HANDOFF_ODB=$(ECO_LAYOUT)/txs_eco.odb HANDOFF_SPEF=$(ECO_LAYOUT)/txs_eco.spef \
  HANDOFF_GDS=$(ECO_LAYOUT)/txs_eco.gds HANDOFF_NETLIST=$(ECO_LAYOUT)/txs_eco.v \
  HANDOFF_SPARES=$(ECO_LAYOUT)/spare_cells.txt HANDOFF_FLOW_COMMIT=$(ECO_LAYOUT)/commit.txt \
  HANDOFF_DEF=$(ECO_LAYOUT)/txs_eco.def
.PHONY: signoff signoff-1.3.1 signoff-1.2.1 signoff-1.1 signoff-1.0 eco-checks eco-checks-selftest eco-power-selftest eco-handoff
eco-checks:
	$(MAKE) -j1 checks $(ECO_CHECKS_VARS)

eco-checks-selftest:
	$(MAKE) -j1 checks-selftest $(ECO_CHECKS_VARS)

# The power chain's self-test on the ECO layout's logs. The variables name the patched copies,
# so they are expanded in a make of their own, after make eco-sources has written the copies.
eco-power-selftest:
	$(MAKE) -j1 power-selftest-layout $(ECO_POWER_VARS)

eco-handoff:
	$(MAKE) -j1 handoff $(ECO_HANDOFF_VARS)
	$(MAKE) -j1 handoff-check $(ECO_HANDOFF_VARS)
	$(MAKE) -j1 handoff-check-selftest $(ECO_HANDOFF_VARS)

signoff-1.1:
	$(MAKE) -j1 final
	$(MAKE) -j1 eco-sources
	$(MAKE) -j1 eco
	failed=""; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/txs_eco -j $(SIGNOFF_THREADS) || failed="$$failed signoff"; \
	$(MAKE) -j1 eco-checks || failed="$$failed checks"; \
	$(MAKE) -j1 eco-checks-selftest || failed="$$failed checks-selftest"; \
	$(MAKE) -j1 eco-power || failed="$$failed eco-power"; \
	$(MAKE) -j1 eco-selftest || failed="$$failed eco-selftest"; \
	$(MAKE) -j1 eco-power-selftest || failed="$$failed power-selftest-layout"; \
	$(MAKE) -j1 eco-reason || failed="$$failed eco-reason"; \
	$(MAKE) -j1 handoff $(ECO_HANDOFF_VARS) || failed="$$failed handoff"; \
	$(MAKE) -j1 handoff-check $(ECO_HANDOFF_VARS) || failed="$$failed handoff-check"; \
	$(MAKE) -j1 handoff-check-selftest $(ECO_HANDOFF_VARS) || failed="$$failed handoff-check-selftest"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.1: failed parts:$$failed"; exit 1; fi; \
	echo "make signoff-1.1: release 1.1 passed the sign-off command, the ECO stage's self-test, the own checks and their self-tests, the power comparison with release 1.0 and the hand-off read-back"

# Release 1.0 as it was signed off: the whole layout, the sign-off command with the release bars,
# the own checks, the power figures and ratios, and the hand-off views read back.
signoff-1.0:
	$(MAKE) -j1 final
	failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/txs -j $(SIGNOFF_THREADS) || failed="$$failed signoff"; \
	$(MAKE) -j1 checks || failed="$$failed checks"; \
	$(MAKE) -j1 checks-selftest || failed="$$failed checks-selftest"; \
	$(MAKE) -j3 power || failed="$$failed power"; \
	$(MAKE) -j1 power-selftest-layout || failed="$$failed power-selftest-layout"; \
	$(MAKE) -j1 handoff || failed="$$failed handoff"; \
	$(MAKE) -j1 handoff-check || failed="$$failed handoff-check"; \
	$(MAKE) -j1 handoff-check-selftest || failed="$$failed handoff-check-selftest"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.0: failed parts:$$failed"; exit 1; fi; \
	echo "make signoff-1.0: the sign-off command, the own checks, their self-tests, the power ratios and the hand-off read-back all passed"
