# Rebuild of every earlier release's layout, held to the table of released checksums; the
# project's Makefile includes this file.
#   rebuild-check            releases 1.0 to 1.3 built again in this checkout and compared
#   rebuild-check-selftest   the comparison alone on copies of one release's files with planted faults

RELEASE_TABLE ?= runs/release_checksums.csv
REBUILD_RELEASES = 1.0 1.1 1.2 1.3

# make targets of each release's layout, and the build folder that holds its files under the
# table's paths. Releases 1.2 and 1.3 are built without the step-of-0 repair, each in a folder of
# its own, since build/grade and build/lp hold releases 1.2.1 and 1.3.1.
REBUILD_TARGETS_1.0 = final
REBUILD_TARGETS_1.1 = final eco-sources eco
REBUILD_TARGETS_1.2 = final eco-base release-1.2-layout
REBUILD_TARGETS_1.3 = final eco-sources eco release-1.3-layout
REBUILD_BUILD_1.0 = build
REBUILD_BUILD_1.1 = build
REBUILD_BUILD_1.2 = $(GRADE_REFERENCE_BUILD)
REBUILD_BUILD_1.3 = $(LP_REFERENCE_BUILD)
GRADE_REFERENCE_BUILD = build/release_1_2
GRADE_REFERENCE_VARS = GRADE_DIR=$(GRADE_REFERENCE_BUILD)/grade GRADE_PATCHES= GRADE_MACRO_REACH_FROM_DRIVER=0 \
  GRADE_MACROS_AFTER_GATES=0

.PHONY: release-1.2-layout release-1.3-layout
release-1.2-layout:
	$(MAKE) -j1 grade-sources $(GRADE_REFERENCE_VARS)
	$(MAKE) -j1 grade-final $(GRADE_REFERENCE_VARS)

release-1.3-layout:
	$(MAKE) -j1 lp-sources $(LP_REFERENCE_VARS)
	$(MAKE) -j1 lp-final $(LP_REFERENCE_VARS)

# The flow does not repeat a stage whose files are newer than its inputs, so results left from an
# earlier build would be compared instead of a rebuild. The check therefore needs an empty build
# folder, as in a fresh clone. A target shared by two releases runs once, and a release whose
# targets include one that failed fails without a comparison.
.PHONY: rebuild-check rebuild-check-selftest
rebuild-check:
	@for folder in build/flow build/eco $(GRADE_REFERENCE_BUILD) $(LP_REFERENCE_BUILD); do \
	  if [ -e $$folder ]; then \
	    echo "REBUILD CHECK FAIL: $$folder holds an earlier build, and the check starts from an empty build folder"; \
	    exit 1; \
	  fi; \
	done
	@made=" "; broken=" "; failed=""; \
	rebuild() { \
	  release=$$1; shift; \
	  for target in "$$@"; do \
	    case "$$broken" in *" $$target "*) echo "REBUILD: $$release: make $$target failed before"; return 1;; esac; \
	    case "$$made" in *" $$target "*) continue;; esac; \
	    if $(MAKE) -j1 $$target; then made="$$made$$target "; \
	    else broken="$$broken$$target "; echo "REBUILD: $$release: make $$target failed"; return 1; fi; \
	  done; \
	  python3 scripts/release_checksums.py check --table $(RELEASE_TABLE) --build $$folder $$release; \
	}; \
	$(foreach release,$(REBUILD_RELEASES),folder=$(REBUILD_BUILD_$(release)); rebuild $(release) $(REBUILD_TARGETS_$(release)) || failed="$$failed $(release)";) \
	if [ -n "$$failed" ]; then echo "REBUILD CHECK FAIL: releases$$failed differ from the table or did not build"; exit 1; fi; \
	echo "REBUILD CHECK PASS: releases $(REBUILD_RELEASES) rebuilt, every file equal to the table"

# Faults are planted in copies of one release's files from an existing build, links where a file
# is unchanged, and the comparison must fail on each of them and pass on the unchanged copy.
REBUILD_SELFTEST_BUILD ?= build
REBUILD_SELFTEST_RELEASE ?= 1.0
REBUILD_SELFTEST_DIR = build/rebuild_selftest
rebuild-check-selftest:
	@python3 scripts/release_checksums.py plant --table $(RELEASE_TABLE) --build $(REBUILD_SELFTEST_BUILD) \
	  --release $(REBUILD_SELFTEST_RELEASE) --out $(REBUILD_SELFTEST_DIR)
	@failed=0; release=$(REBUILD_SELFTEST_RELEASE); scratch=$(REBUILD_SELFTEST_DIR); \
	compare() { \
	  name=$$1; folder=$$2; table=$$3; expect=$$4; message=$$5; text=$$6; \
	  output=$$(python3 scripts/release_checksums.py check --table $$table --build $$scratch/$$folder $$release 2>&1); \
	  code=$$?; \
	  printf '%s\n' "$$output" > $$scratch/$$name.log; \
	  case "$$code:$$output" in \
	    0:*"RELEASE CHECKSUMS PASS"*) verdict=pass;; \
	    1:*"RELEASE CHECKSUMS FAIL"*) verdict=fail;; \
	    *) verdict="exit $$code";; \
	  esac; \
	  case "$$expect:$$verdict:$$output" in \
	    pass:pass:*) echo "PASS $$name: $$message, the comparison passes";; \
	    fail:fail:*"$$text"*) echo "PASS $$name: $$message, the comparison fails ($$text)";; \
	    *) echo "FAIL $$name: $$message, the comparison gives $$verdict (see $$scratch/$$name.log)"; failed=1;; \
	  esac; \
	}; \
	compare clean clean $(RELEASE_TABLE) pass "release $$release unchanged"; \
	compare netlist_header netlist_header $(RELEASE_TABLE) pass "another writer in the netlist's header"; \
	compare def_byte def_byte $(RELEASE_TABLE) fail "one byte of the DEF body changed" "$$release def: DIFFERENT"; \
	compare spef_missing spef_missing $(RELEASE_TABLE) fail "no SPEF" "$$release spef: DIFFERENT, no file"; \
	compare no_table clean $$scratch/no_table.csv fail "no table" "can't be read"; \
	compare table_without_release clean $$scratch/table_without_release.csv fail "release $$release not in the table" \
	  "release $$release is not in the table"; \
	compare table_unparsable clean $$scratch/table_unparsable.csv fail "one checksum in the table a digit short" \
	  "unparsed line"; \
	if [ $$failed -eq 0 ]; then echo "REBUILD CHECK SELFTEST PASS"; else echo "REBUILD CHECK SELFTEST FAIL"; exit 1; fi
