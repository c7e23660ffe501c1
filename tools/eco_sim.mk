# Release 1.1 on copies under build/eco, and Poppy runs of its benches there.
#   eco-sources      build/eco/src with eco/txs_1_1.patch applied, and build/eco/base with the
#                    same patched benches and specification on the release 1.0 RTL
#   eco-gating       the clock-gating bench on build/eco/src
#   eco-gating-base  the same bench on build/eco/base, which fails on the held-beat case
#   eco-bench        every run of the patched top bench on build/eco/src

ECO_PATCH = eco/txs_1_1.patch
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_BASE = $(ECO_DIR)/base
ECO_SIM_BUILD ?= $(ECO_DIR)/sim
ECO_BENCH_RUNS = $(BENCH_RUNS) held

# The copies are written whole on every call and moved into place only when the patch applied
# without fuzz. The locked top bench has grown since the patch was made, so its hunks there
# apply at an offset, which is accepted. Other targets take the copies as they stand and never
# rebuild them.
.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SRC) $(ECO_BASE) $(ECO_SRC).part $(ECO_BASE).part
	mkdir -p $(ECO_SRC).part/doc
	cp -r rtl tb model $(ECO_SRC).part/
	cp doc/interface.rst $(ECO_SRC).part/doc/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).part < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; echo "eco-sources: $(ECO_PATCH) does not apply"; exit 1; }
	! grep -E "fuzz" $(ECO_DIR)/patch.log \
	  || { echo "eco-sources: $(ECO_PATCH) applies only with fuzz"; exit 1; }
	cp -r $(ECO_SRC).part $(ECO_BASE).part
	rm -rf $(ECO_BASE).part/rtl
	cp -r rtl $(ECO_BASE).part/
	mv $(ECO_SRC).part $(ECO_SRC)
	mv $(ECO_BASE).part $(ECO_BASE)
	cat $(ECO_DIR)/patch.log

# A copy's file list with the copy's folder in front, so that the simulator runs from the
# repository root and the benches' includes resolve as in the sign-off bench.
eco_copy = test -d $(1) || { echo "$(1) is missing: make eco-sources writes it"; exit 1; }; \
  mkdir -p $(ECO_SIM_BUILD); sed 's|^|$(1)/|' $(1)/$(2) > $(ECO_SIM_BUILD)/$(3)

# clock-gating bench on a copy: the GATING lines, and GATING PASS or a nonzero exit
eco_gating = @$(call eco_copy,$(1),tb/txs_gating_tb.f,$(2).f); \
  poppy sim -f $(ECO_SIM_BUILD)/$(2).f --top txs_gating_tb > $(ECO_SIM_BUILD)/$(2).log 2>&1; status=$$?; \
  grep "^GATING" $(ECO_SIM_BUILD)/$(2).log || tail -20 $(ECO_SIM_BUILD)/$(2).log; \
  [ $$status -eq 0 ] && grep -q "^GATING PASS" $(ECO_SIM_BUILD)/$(2).log

.PHONY: eco-gating eco-gating-base eco-bench
eco-gating:
	$(call eco_gating,$(ECO_SRC),gating)

eco-gating-base:
	$(call eco_gating,$(ECO_BASE),gating_base)

eco-bench:
	@$(call eco_copy,$(ECO_SRC),tb/txs_tb.f,txs_tb.f)
	@for run in $(ECO_BENCH_RUNS); do \
	  poppy sim -f $(ECO_SIM_BUILD)/txs_tb.f --top txs_tb +test=$$run > $(ECO_SIM_BUILD)/bench_$$run.log 2>&1 \
	    || { tail -20 $(ECO_SIM_BUILD)/bench_$$run.log; exit 1; }; \
	  grep -q "^BENCH PASS" $(ECO_SIM_BUILD)/bench_$$run.log || { tail -20 $(ECO_SIM_BUILD)/bench_$$run.log; exit 1; }; \
	  echo "$$run: $$(grep FIGURE $(ECO_SIM_BUILD)/bench_$$run.log | tr '\n' ' ')BENCH PASS"; \
	done
