# Flow steps for txs and the tools that run them; the project's Makefile includes this file.
#   synth      gatesyn, RTL to the netlist at the slow corner
#   floorplan  OpenROAD-flow-scripts on laypnr: outline, scan flops, macros, taps, power grid
#   place      the same flow: pins, global and detailed placement, then DEF and a picture
#   early      signoff --early on the placed DEF
#   equiv      eqcheck, the placed netlist against the RTL

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
TXS_RTL ?= rtl/txs_pkg.sv $(filter-out rtl/txs_pkg.sv,$(wildcard rtl/*.sv))
FLOW_HOME ?= /opt/orfs/flow
# the flow configuration and the layout mode file; a speed grade gives its own
FLOW_CONFIG ?= flow/config.mk
SYNTH_SDC ?= constraints/txs_layout.sdc
EARLY_CONFIG ?= signoff/txs.toml

# synthesis
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/txs.v
SYNTH_VT ?= R L
SYNTH_EFFORT ?= high
SYNTH_SETUP_MARGIN ?= 60
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,$(SYNTH_VT),$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeregfile_64x64.lib

.PHONY: synth floorplan place early equiv final FORCE
synth: $(SYNTH_NETLIST)

# The list of RTL files is a prerequisite too, so that another list synthesizes again.
SYNTH_LIST = $(SYNTH_DIR)/rtl_files.txt
$(SYNTH_LIST): FORCE
	mkdir -p $(SYNTH_DIR)
	echo "$(TXS_RTL)" | cmp -s - $@ || echo "$(TXS_RTL)" > $@

# Synthesis reads a copy of the RTL, which stays beside the netlist: the equivalence check takes its
# reference from that copy, since the RTL may have changed after synthesis.
SYNTH_SOURCES = $(SYNTH_DIR)/rtl
$(SYNTH_NETLIST): $(SYNTH_LIST) $(TXS_RTL) $(SYNTH_SDC) constraints/txs_timing.sdc tools/synth.tcl
	rm -rf $(SYNTH_SOURCES)
	mkdir -p $(SYNTH_SOURCES)
	cp $(TXS_RTL) $(SYNTH_SOURCES)
	echo "$(TXS_RTL)" > $(SYNTH_SOURCES)/sources.txt
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=txs SYNTH_RTL="$(addprefix $(SYNTH_SOURCES)/,$(notdir $(TXS_RTL)))" \
	  SYNTH_SDC=$(SYNTH_SDC) \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SETUP_MARGIN=$(SYNTH_SETUP_MARGIN) \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040" $(SYNTH_DIR)/synth.log

# OpenROAD-flow-scripts on laypnr. Its synthesis step only copies the netlist, so later calls mark
# the copy as old and the flow does not start again from there.
ORFS_DIR = $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_DIR)/results/asap7/txs/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_DIR) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=/usr/local/bin/laypnr SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  NUM_CORES=$(FLOW_THREADS)
ORFS_KEEP = -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

$(ORFS_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(SYNTH_SDC) constraints/txs_timing.sdc
	rm -rf $(ORFS_DIR)
	$(ORFS) synth

floorplan: $(ORFS_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP) floorplan

# placed layout as DEF for the sign-off check and pictures, which OpenROAD draws from DEF
PLACE_DEF = $(FLOW_BUILD)/txs_place.def
place: floorplan
	$(ORFS) $(ORFS_KEEP) place
	FLOW_DEF=$(PLACE_DEF) laypnr -exit -no_splash -threads $(FLOW_THREADS) -db $(ORFS_RESULTS)/3_place.odb \
	  flow/write_def.tcl > $(FLOW_BUILD)/write_def.log 2>&1
	FLOW_DEF=$(PLACE_DEF) FLOW_IMAGE=$(FLOW_BUILD)/txs_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

early:
	signoff run $(EARLY_CONFIG) --early $(PLACE_DEF) --out $(FLOW_BUILD)/signoff_early -j $(FLOW_THREADS)

# Equivalence of the placed netlist with the RTL. eqcheck refuses paths through links and inputs in
# its own folder, so it runs in the build folder's real path with its inputs one folder below.
# The placement, the synthesis stages and the reference have to come from one synthesis: the
# reference is made from that synthesis's copy of the RTL, and RTL files changed since are listed.
# scan_out comes off both designs, since the RTL ties it low and the stitched chains drive it.
SYNTH_COPIES = for file in $$(cat $(SYNTH_SOURCES)/sources.txt); do echo $(SYNTH_SOURCES)/$$(basename $$file); done
EQUIV_DIR = $(shell mkdir -p $(FLOW_BUILD) && cd $(FLOW_BUILD) && pwd -P)/equiv
comma = ,
equiv:
	cmp -s $(ORFS_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST) && test $(ORFS_RESULTS)/3_place.odb -nt $(SYNTH_NETLIST) \
	  || (echo "equiv: the placement was not made from $(SYNTH_NETLIST); place again"; exit 1)
	test -f $(SYNTH_SOURCES)/sources.txt || (echo "equiv: $(SYNTH_SOURCES) holds no copy of the RTL; synthesize again"; exit 1)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	for file in $$(cat $(SYNTH_SOURCES)/sources.txt); do \
	  cmp -s $$file $(SYNTH_SOURCES)/$$(basename $$file) || echo "equiv: $$file has changed since synthesis"; \
	done | tee $(EQUIV_DIR)/rtl_changed.txt
	FLOW_NETLIST=$(EQUIV_DIR)/in/txs_place.v laypnr -exit -no_splash -db $(ORFS_RESULTS)/3_place.odb \
	  flow/write_netlist_without_scan_out.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1
	gatesyn ref --top txs $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out -o $(EQUIV_DIR)/in/txs_ref.v \
	  --findings $(EQUIV_DIR)/in/txs_ref.findings $$($(SYNTH_COPIES)) > $(EQUIV_DIR)/ref.log 2>&1
	sed -e "s|LIBERTY_FILES|$(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
	  -e "s|THREADS|$(FLOW_THREADS)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	tail -1 $(EQUIV_DIR)/run.log


# the clock tree alone, for a look at the tree before routing
.PHONY: cts
cts: place
	$(ORFS) $(ORFS_KEEP) cts

# the layout to global routing, for a look at congestion before detailed routing
.PHONY: grt
grt: place
	$(ORFS) $(ORFS_KEEP) grt

# clock tree, routing and the final layout, then its DEF for the sign-off command
# The commit is recorded for the hand-off manifest.
FINAL_DEF = $(FLOW_BUILD)/txs_final.def
FINAL_COMMIT = $(FLOW_BUILD)/final_commit.txt
final: place
	echo "$$(git describe --always --dirty --tags) ($$(git rev-parse HEAD))" > $(FINAL_COMMIT)
	$(ORFS) $(ORFS_KEEP) finish
	FLOW_DEF=$(FINAL_DEF) laypnr -exit -no_splash -threads $(FLOW_THREADS) -db $(ORFS_RESULTS)/6_final.odb \
	  flow/write_def.tcl > $(FLOW_BUILD)/write_final_def.log 2>&1
	FLOW_DEF=$(FINAL_DEF) FLOW_IMAGE=$(FLOW_BUILD)/txs_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/picture.tcl > $(FLOW_BUILD)/picture_final.log 2>&1

# cells and flops of each unit for the plan's size table, the units kept apart
.PHONY: unit-cells
unit-cells:
	mkdir -p $(FLOW_BUILD)/unit_cells
	SYNTH_OUT=$(FLOW_BUILD)/unit_cells SYNTH_RTL="$(TXS_RTL)" SYNTH_SDC=constraints/txs_layout.sdc \
	  SYNTH_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  gatesyn tools/unit_cells.tcl > $(FLOW_BUILD)/unit_cells/synth.log 2>&1
	grep -E "^=== |^ +[0-9]+ +[0-9.]+ cells" $(FLOW_BUILD)/unit_cells/synth.log

# views for chip integration from the routed layout: GDS, LEF, Liberty at SS and FF, netlist,
# SPEF and the resolved constraints of both modes, one laypnr session a view, and the manifest
# that names the commit and the database of each. The Liberty views are written without port
# drivers, the constraints with them. The layout's files default to the flow's own; a layout
# with spare cells hands their list off too, given as HANDOFF_SPARES.
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS ?= build/handoff_logs
HANDOFF_RELEASE ?= 1.0
HANDOFF_ODB ?= $(ORFS_RESULTS)/6_final.odb
HANDOFF_SPEF ?= $(ORFS_RESULTS)/6_final.spef
HANDOFF_GDS ?= $(ORFS_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(ORFS_RESULTS)/6_final.v
HANDOFF_FLOW_COMMIT ?= $(FINAL_COMMIT)
HANDOFF_SPARES ?=
HANDOFF_SDC_PREFIX ?= constraints/txs_
HANDOFF_SESSIONS = timing:func:SS timing:func:FF constraints:func:SS constraints:shift:SS
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	for session in $(HANDOFF_SESSIONS); do \
	  view=$${session%%:*}; corner=$${session##*:}; mode=$${session#*:}; mode=$${mode%:*}; \
	  log=$(HANDOFF_LOGS)/$${view}_$${mode}_$$corner.log; \
	  HANDOFF_VIEW=$$view HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_ODB) \
	    HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC_PREFIX=$(HANDOFF_SDC_PREFIX) FLOW_HOME=$(FLOW_HOME) \
	    laypnr -exit -no_splash -threads $(FLOW_THREADS) flow/handoff_views.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "HANDOFF FAIL: session $$session"; exit 1; }; \
	  ! grep -E "^\[ERROR" $$log || { echo "HANDOFF FAIL: session $$session reports errors"; exit 1; }; \
	done
	python3 scripts/handoff_manifest.py --odb $(HANDOFF_ODB) --spef $(HANDOFF_SPEF) --gds $(HANDOFF_GDS) \
	  --netlist $(HANDOFF_NETLIST) $(if $(HANDOFF_SPARES),--spares $(HANDOFF_SPARES)) --views $(HANDOFF_DIR) \
	  --release $(HANDOFF_RELEASE) --flow-commit $(HANDOFF_FLOW_COMMIT)
