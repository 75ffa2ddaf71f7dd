# Sign-off and CI targets

# blocks and their sign-off configurations
# The three-slot layout is closed at 800 ps and signed off in both speed
# grades, released grade first. The four-slot derivative has one grade.
BLOCKS := skardu_sbd skardu_sbd4
CONFIGS_skardu_sbd := skardu_sbd_1g25 skardu_sbd
CONFIGS_skardu_sbd4 := skardu_sbd4
SIGNOFF_CONFIGS := $(foreach block,$(BLOCKS),$(CONFIGS_$(block)))
SIGNOFF_GRADES := $(CONFIGS_$(TOP))
RELEASE_NAME := $(firstword $(SIGNOFF_GRADES))
RELEASE_CONFIG := signoff/$(RELEASE_NAME).toml
SIGNOFF_OUT := build/signoff
KIT_MACRO_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_MACROS := fakeram7_128x64 fakeregfile_64x64 fakeram7_256x32
KIT_LIBS := $(foreach macro,$(KIT_MACROS),build/kit/$(macro).lib)
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: kit-libs ci-signoff ci-flow ci-early ci-floorplan ci-netlist ci-sbd4-signoff ci-sbd4-flow ci-model
.PHONY: check-floorplan power-sources layout signoff block-signoff
.PHONY: check-grades check-grades-fault

# macro Liberty without power
# Sign-off adds the specification's macro power to the Liberty file's own, so
# it reads these copies instead of the kit's views.
kit-libs: $(KIT_LIBS)

build/kit/%.lib: $(KIT_MACRO_DIR)/%.lib scripts/strip_macro_power.tcl
	@mkdir -p build/kit
	tclsh scripts/strip_macro_power.tcl $< $@

# design files of the two grades
# design_1g25.json must equal design.json but for the clk period and target,
# because each grade's bench and sources are read from its own file.
GRADES_DIR = $(CHECKS_DIR)/grades
COMPARE_DESIGNS = python3 -c "import json, sys; \
  slow, fast = (json.load(open(path)) for path in sys.argv[1:3]); \
  clocks = [(clock.pop('period_ns'), clock.pop('target_ns')) for clock in slow['clocks'][:1] + fast['clocks'][:1]]; \
  print('check-grades: clk', clocks[0], 'ns against', clocks[1], 'ns'); \
  sys.exit(0 if slow == fast and clocks == [(1.0, 1.0), (0.8, 0.8)] \
    else 'check-grades: FAIL ' + sys.argv[2] + ' differs from ' + sys.argv[1] + ' beyond the clk period')"

check-grades:
	@$(COMPARE_DESIGNS) design.json design_1g25.json
	@echo "check-grades: design_1g25.json equals design.json but for the clk period"

# an RTL file left out of a copy of the fast grade's design file
check-grades-fault:
	@rm -rf $(GRADES_DIR) && mkdir -p $(GRADES_DIR)
	python3 -c "import json; design = json.load(open('design_1g25.json')); design['files'].pop(); \
	  json.dump(design, open('$(GRADES_DIR)/file_dropped.json', 'w'), indent=2)"
	@if $(COMPARE_DESIGNS) design.json $(GRADES_DIR)/file_dropped.json > $(GRADES_DIR)/check.log 2>&1; then \
	  cat $(GRADES_DIR)/check.log; echo "check-grades-fault: the check passed a dropped RTL file"; exit 1; fi
	@grep FAIL $(GRADES_DIR)/check.log
	@echo "check-grades-fault: dropped RTL file rejected as expected"

# function checks on the sources
# The three-slot block's released grade gets every source check, and its
# 1.0 GHz grade's bench runs again at its own period, which its throughput
# goal is measured at. The derivative gets every source check at 1.0 ns.
ci-signoff: kit-libs check-grades
	@echo "ci-signoff: signoff run signoff/skardu_sbd_1g25.toml --only lock,design,bench,mutants,coverage"
	signoff run signoff/skardu_sbd_1g25.toml -j $(THREADS) --out $(SIGNOFF_OUT)/ci_1g25 --only lock,design,bench,mutants,coverage
	@echo "ci-signoff: signoff run signoff/skardu_sbd.toml --only design,bench"
	signoff run signoff/skardu_sbd.toml -j $(THREADS) --out $(SIGNOFF_OUT)/ci --only design,bench
	@echo "ci step ci-signoff passed"

ci-sbd4-signoff: kit-libs
	@echo "ci-sbd4-signoff: signoff run signoff/skardu_sbd4.toml --only lock,design,bench,mutants,coverage"
	signoff run signoff/skardu_sbd4.toml -j $(THREADS) --out $(SIGNOFF_OUT)/ci_sbd4 --only lock,design,bench,mutants,coverage
	@echo "ci step ci-sbd4-signoff passed"

# the reference model's self-test at both slot counts
ci-model: model-selftest
	@echo "ci step ci-model passed"

# Steps of a block other than the three-slot one print their own name, so
# that a derivative's pass is never read as the three-slot block's.
CI_STEP_TAG := $(if $(filter skardu_sbd,$(TOP)),,-$(TOP))

# constraints and supplies on the globally placed design
ci-flow: gpl
	@echo "ci-flow: checking $(BUILD)/4_gpl.odb against constraints/func.sdc"
	DATABASE=$(BUILD)/4_gpl.odb SDC=constraints/func.sdc REPORTS=$(BUILD)/reports/ci_flow \
	  $(CHECK_OPENROAD) scripts/check_flow_setup.tcl
	@echo "ci step ci-flow$(CI_STEP_TAG) passed"

# early sign-off of the constraints and taps
# The stitched placement is judged, because only with the chains in place are
# the scan outputs' delays and the exceptions' paths checked.
ci-early: stitch kit-libs
	@echo "ci-early: signoff run $(RELEASE_CONFIG) --early $(BUILD)/4_stitch.odb"
	signoff run $(RELEASE_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/early_$(RELEASE_NAME) --early $(BUILD)/4_stitch.odb
	@echo "ci step ci-early$(CI_STEP_TAG) passed"

# floorplan and scan targets on the stitched placement
ci-floorplan: stitch
	@echo "ci-floorplan: checking $(BUILD)/4_stitch.odb"
	DATABASE=$(BUILD)/4_stitch.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	@echo "ci step ci-floorplan$(CI_STEP_TAG) passed"

# the three-slot block's synthesized netlist against release 1.3's
ci-netlist: check-netlist
	@echo "ci step ci-netlist passed"

# the derivative's flow through global placement, its early sign-off and its
# floorplan check
ci-sbd4-flow:
	$(MAKE) TOP=skardu_sbd4 ci-flow ci-floorplan ci-early
	@echo "ci step ci-sbd4-flow passed"

# the same check on any database, with no rebuild
check-floorplan:
	DATABASE=$(DATABASE) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# bump feed points against the final grid
# Each configuration of a block carries the same [power] sources, which must
# equal the points computed from its final database, so a moved outline or
# strap fails here before sign-off reads them.
POWER_SOURCE_CONFIGS := $(addprefix signoff/,$(addsuffix .toml,$(SIGNOFF_GRADES)))

power-sources: $(BUILD)/6_final.odb
	@mkdir -p build/kit
	DATABASE=$(BUILD)/6_final.odb SOURCES=build/kit/power_sources_$(TOP).toml \
	  $(CHECK_OPENROAD) scripts/power_sources.tcl
	@python3 -c "import sys, tomllib; \
	  built = tomllib.load(open('build/kit/power_sources_$(TOP).toml', 'rb'))['power']['sources']; \
	  stale = [path for path in sys.argv[1:] if tomllib.load(open(path, 'rb'))['power']['sources'] != built]; \
	  sys.exit(' '.join(stale) + ' differs from the final grid; paste the block from build/kit/power_sources_$(TOP).toml' if stale else 0)" \
	  $(POWER_SOURCE_CONFIGS)
	@echo "power-sources: $(POWER_SOURCE_CONFIGS) match the final grid"

# one block's layout, ready for sign-off
layout: kit-libs $(BUILD)/1_synth.v $(BUILD)/6_final.odb $(BUILD)/6_final.gds power-sources

# full sign-off
# Both layouts are built side by side, each at THREADS threads, and each
# configuration is signed off on its block's layout. The own checks then run
# once on each layout. Every part runs whatever the others gave, and the
# target fails if any part fails. SIGNOFF_FLAGS passes --record or --release
# to every configuration, and SIGNOFF_RECORD names configurations that alone
# record their figures.
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?=

# The configurations of a block run side by side, each with its log in the
# sign-off folder, and the blocks one after the other, so that at most two
# runs share 48 GB of memory (five side by side ran out). A run in which more
# than one configuration records takes one after the other, because each
# writes runs/signoff.csv.
SIGNOFF_SIDE_BY_SIDE := $(if $(filter --record,$(SIGNOFF_FLAGS))$(word 2,$(SIGNOFF_RECORD)),,&)
SIGNOFF_BLOCKS ?= $(BLOCKS)

signoff: kit-libs
	@mkdir -p $(SIGNOFF_OUT)
	@for block in $(SIGNOFF_BLOCKS); do \
	  echo "signoff: layout of $$block building, log in $(SIGNOFF_OUT)/layout_$$block.log"; \
	  ( $(MAKE) TOP=$$block layout > $(SIGNOFF_OUT)/layout_$$block.log 2>&1; \
	    echo $$? > $(SIGNOFF_OUT)/layout_$$block.status ) & \
	done; \
	wait
	@for block in $(SIGNOFF_BLOCKS); do \
	  if [ "$$(cat $(SIGNOFF_OUT)/layout_$$block.status)" != 0 ]; then \
	    echo "signoff: layout of $$block failed"; tail -n 20 $(SIGNOFF_OUT)/layout_$$block.log; fi; \
	done
	@for block in $(SIGNOFF_BLOCKS); do \
	  [ "$$(cat $(SIGNOFF_OUT)/layout_$$block.status)" = 0 ] || continue; \
	  for config in $$($(MAKE) -s --no-print-directory TOP=$$block print-configs); do \
	    echo "signoff: signoff-$$config running, log in $(SIGNOFF_OUT)/$$config.log"; \
	    ( $(MAKE) TOP=$$block signoff-$$config > $(SIGNOFF_OUT)/$$config.log 2>&1; \
	      echo $$? > $(SIGNOFF_OUT)/$$config.status ) $(SIGNOFF_SIDE_BY_SIDE) \
	  done; \
	  wait; \
	done
	@passed=""; failed=""; \
	for block in $(SIGNOFF_BLOCKS); do \
	  if [ "$$(cat $(SIGNOFF_OUT)/layout_$$block.status)" != 0 ]; then failed="$$failed layout-$$block"; continue; fi; \
	  for config in $$($(MAKE) -s --no-print-directory TOP=$$block print-configs); do \
	    grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(SIGNOFF_OUT)/$$config.log; \
	    if [ "$$(cat $(SIGNOFF_OUT)/$$config.status 2>/dev/null)" = 0 ]; then passed="$$passed signoff-$$config"; \
	    else failed="$$failed signoff-$$config"; fi; \
	  done; \
	  if $(MAKE) TOP=$$block own-checks; then passed="$$passed own-checks-$$block"; \
	  else failed="$$failed own-checks-$$block"; fi; \
	done; \
	echo "signoff: passed:$${passed:- none}"; \
	echo "signoff: failed:$${failed:- none}"; \
	test -z "$$failed"

# one block alone (make block-signoff TOP=skardu_sbd4)
block-signoff: kit-libs
	$(MAKE) signoff SIGNOFF_BLOCKS=$(TOP)

.PHONY: print-configs
print-configs:
	@echo $(SIGNOFF_GRADES)

# one configuration on its block's final layout
SIGNOFF_GRADE_TARGETS := $(addprefix signoff-,$(SIGNOFF_GRADES))

.PHONY: $(SIGNOFF_GRADE_TARGETS)
$(SIGNOFF_GRADE_TARGETS): signoff-%: kit-libs $(BUILD)/1_synth.v $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	signoff run signoff/$*.toml -j $(THREADS) --out $(SIGNOFF_OUT)/$* $(SIGNOFF_FLAGS) \
	  $(if $(filter $*,$(SIGNOFF_RECORD)),--record)

# own checks on the final database
# scripts/checks.mk may set OWN_CHECKS with = or := to replace this list.
# Each check is handed the final database, whatever newer file the build
# folder holds, and a failing check does not stop the next. OWN_CHECKS_FLAGS
# goes to each check's make, which does not inherit -o.
OWN_CHECKS_FLAGS ?=
OWN_CHECKS ?= check-floorplan check-slvt check-clock-tree check-reset-x check-scan-shift check-virus-reads \
  check-detect check-pins power-parts spare-report hold-report check-test-mode
OWN_CHECKS_DATABASE := $(BUILD)/6_final.odb

.PHONY: own-checks
own-checks: $(OWN_CHECKS_DATABASE)
	@test -n "$(strip $(OWN_CHECKS))" || { echo "own-checks: OWN_CHECKS is empty"; exit 1; }
	@passed=""; failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) $$check $(OWN_CHECKS_FLAGS) DATABASE=$(OWN_CHECKS_DATABASE) CHECK_DATABASE=$(OWN_CHECKS_DATABASE); \
	  then passed="$$passed $$check"; else failed="$$failed $$check"; fi; \
	done; \
	echo "own-checks: passed:$${passed:- none}"; \
	echo "own-checks: failed:$${failed:- none}"; \
	test -z "$$failed"
