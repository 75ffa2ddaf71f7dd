# Sign-off and CI targets

SIGNOFF_CONFIG := signoff/$(TOP).toml
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
SIGNOFF_OUT := build/signoff
KIT_MACRO_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_MACROS := fakeram7_128x64 fakeregfile_64x64 fakeram7_256x32
KIT_LIBS := $(foreach macro,$(KIT_MACROS),build/kit/$(macro).lib)
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: kit-libs ci-signoff ci-eco ci-flow ci-early ci-floorplan check-floorplan power-sources signoff

# macro Liberty without power
# Sign-off adds the specification's macro power to the Liberty file's own, so
# it reads these copies instead of the kit's views.
kit-libs: $(KIT_LIBS)

build/kit/%.lib: $(KIT_MACRO_DIR)/%.lib scripts/strip_macro_power.tcl
	@mkdir -p build/kit
	tclsh scripts/strip_macro_power.tcl $< $@

# function checks on the sources
ci-signoff: kit-libs
	@echo "ci-signoff: signoff run --only lock,design,bench,mutants,coverage"
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/ci --only lock,design,bench,mutants,coverage
	@echo "ci step ci-signoff passed"

# function checks of release 1.2 on the patched copy
ci-eco: kit-libs $(ECO_STAMP)
	@echo "ci-eco: signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench"
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/ci_eco --only lock,design,bench
	@echo "ci step ci-eco passed"

# constraints and supplies on the globally placed design
ci-flow: gpl
	@echo "ci-flow: checking $(BUILD)/4_gpl.odb against constraints/func.sdc"
	DATABASE=$(BUILD)/4_gpl.odb SDC=constraints/func.sdc REPORTS=$(BUILD)/reports/ci_flow \
	  $(CHECK_OPENROAD) scripts/check_flow_setup.tcl
	@echo "ci step ci-flow passed"

# early sign-off of the constraints and taps
# The stitched placement is judged, because only with the chains in place are
# the scan outputs' delays and the exceptions' paths checked.
ci-early: stitch kit-libs
	@echo "ci-early: signoff run --early $(BUILD)/4_stitch.odb"
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/early --early $(BUILD)/4_stitch.odb
	@echo "ci step ci-early passed"

# floorplan and scan targets on the stitched placement
ci-floorplan: stitch
	@echo "ci-floorplan: checking $(BUILD)/4_stitch.odb"
	DATABASE=$(BUILD)/4_stitch.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	@echo "ci step ci-floorplan passed"

# the same check on any database, with no rebuild
check-floorplan:
	DATABASE=$(DATABASE) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# bump feed points against the final grid
# The committed [power] sources must equal the points computed from the final
# database, so a moved outline or strap fails here before sign-off reads them.
power-sources: $(BUILD)/6_final.odb
	@mkdir -p build/kit
	DATABASE=$(BUILD)/6_final.odb SOURCES=build/kit/power_sources.toml \
	  $(CHECK_OPENROAD) scripts/power_sources.tcl
	@python3 -c "import sys, tomllib; \
	  built = tomllib.load(open('build/kit/power_sources.toml', 'rb'))['power']['sources']; \
	  committed = tomllib.load(open('$(SIGNOFF_CONFIG)', 'rb'))['power']['sources']; \
	  sys.exit(0 if built == committed else 'power-sources: $(SIGNOFF_CONFIG) differs from the final grid; paste the block from build/kit/power_sources.toml')"
	@echo "power-sources: $(SIGNOFF_CONFIG) matches the final grid"

# full sign-off
# Release 1.1 is signed off on its rebuilt database, then the ECO of release
# 1.2 is applied to that database and signed off in its own configuration.
# The project's own checks of each run after the command, whatever its
# verdict, and the target fails if any part fails.
# SIGNOFF_FLAGS passes --record or --release to the command.
SIGNOFF_FLAGS ?=

.PHONY: signoff-base signoff-eco

signoff:
	@status=0; \
	  $(MAKE) signoff-base || status=1; \
	  $(MAKE) signoff-eco || status=1; \
	  echo "signoff: release 1.1 and release 1.2 $$([ $$status -eq 0 ] && echo passed || echo 'did not both pass')"; \
	  exit $$status

signoff-base: kit-libs power-sources $(BUILD)/1_synth.v $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/$(TOP) $(SIGNOFF_FLAGS); \
	  verdict=$$?; \
	  $(MAKE) own-checks || exit 1; \
	  exit $$verdict

signoff-eco: kit-libs power-sources $(ECO_STAMP) $(ECO_BUILD)/1_synth.v $(ECO_DATABASE) $(ECO_BUILD)/6_final.gds
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/$(TOP)_eco $(SIGNOFF_FLAGS); \
	  verdict=$$?; \
	  $(MAKE) eco-own-checks || exit 1; \
	  exit $$verdict

.PHONY: own-checks
own-checks:
	$(MAKE) check-floorplan DATABASE=$(BUILD)/6_final.odb
	$(MAKE) check-slvt CHECK_DATABASE=$(BUILD)/6_final.odb
	$(MAKE) check-clock-tree
	$(MAKE) check-reset-x
	$(MAKE) check-scan-shift
	$(MAKE) check-virus-reads
	$(MAKE) check-detect
	$(MAKE) check-pins
	$(MAKE) power-parts
	$(MAKE) spare-report
	$(MAKE) hold-report
