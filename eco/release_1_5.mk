# Release 1.5 ECO on release 1.4's derivative

# Release 1.5 builds from commit 04398f6, where these targets are part of
# flow/eco.mk and the digest check of eco/base_digest.mk is scripts/base_digest.mk.
# The Makefile includes neither file, because the sources carry the ID change
# and the layouts are built from them.

# Release 1.5: the derivative's ID by a metal-only ECO on release 1.4
# The frozen sources stay as they are, so make rebuilds release 1.4's layouts
# from them. The patch is applied to a copy under build/eco/src, whose design
# files name the patched RTL, bench and model.
ECO_PATCH := eco/release_1_5.patch
ECO_SRC := build/eco/src
ECO_STAMP := $(ECO_SRC)/.patched
ECO_COPIED := rtl tb model tests/cases/make_vectors.py
ECO_TOP := skardu_sbd4
ECO_BASE := build/$(ECO_TOP)
ECO_DIR := build/$(ECO_TOP)_eco
ECO_SIGNOFF_CONFIG := signoff/$(ECO_TOP)_eco.toml
ECO_DESIGNS := design.json design_1g25.json design_sbd4.json
BASE_DIGEST := eco/base_release_1_4.txt

.PHONY: eco-source eco-synth eco-netlist-three model-selftest model-selftest-fault

# patch a copy of the RTL, benches and model
# Each design file of the copy names the patched files. The derivative's also
# comes as design_sbd4_base_rtl.json, the patched bench on release 1.4's RTL.
eco-source: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f) $(ECO_DESIGNS)
	@echo "eco: patching a copy of $(ECO_COPIED) in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests/cases
	@cp -r rtl tb model $(ECO_SRC)/
	@cp tests/cases/make_vectors.py $(ECO_SRC)/tests/cases/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH)
	@python3 -c "import json, sys; \
	  patched = lambda path: '$(ECO_SRC)/' + path if path.split('/')[0] in ('rtl', 'tb', 'model') else path; \
	  designs = {name: json.load(open(name)) for name in sys.argv[1:]}; \
	  [json.dump(dict(design, files=[patched(path) for path in design['files']], inc=[patched(path) for path in design['inc']], \
	     model=patched(design['model']), bench=dict(design['bench'], files=[patched(path) for path in design['bench']['files']])), \
	     open('$(ECO_SRC)/' + name, 'w'), indent=2) for name, design in designs.items()]; \
	  base = designs['design_sbd4.json']; \
	  json.dump(dict(base, bench=dict(base['bench'], files=[patched(path) for path in base['bench']['files']])), \
	     open('$(ECO_SRC)/design_sbd4_base_rtl.json', 'w'), indent=2)" $(ECO_DESIGNS)
	@touch $@

# the reference model's self-test at each slot count
MODEL_SLOT_COUNTS := 3 4

model-selftest: $(ECO_STAMP)
	@for slots in $(MODEL_SLOT_COUNTS); do \
	  echo "model-selftest: $(ECO_SRC)/model/sbd_model.py selftest $$slots"; \
	  python3 $(ECO_SRC)/model/sbd_model.py selftest $$slots || exit 1; \
	done

# a model copy that gives every block three slots in ID
# The target passes only when the four-slot self-test fails on the ID check.
MODEL_FAULT_DIR = $(CHECKS_DIR)/model_fault

model-selftest-fault: $(ECO_STAMP)
	@rm -rf $(MODEL_FAULT_DIR) && mkdir -p $(MODEL_FAULT_DIR)
	sed 's/return (ID_BLOCK << 16) | slots/return (ID_BLOCK << 16) | 3/' $(ECO_SRC)/model/sbd_model.py > $(MODEL_FAULT_DIR)/sbd_model.py
	@if cmp -s $(ECO_SRC)/model/sbd_model.py $(MODEL_FAULT_DIR)/sbd_model.py; then \
	  echo "model-selftest-fault: nothing was planted"; exit 1; fi
	@if python3 $(MODEL_FAULT_DIR)/sbd_model.py selftest 4 > $(MODEL_FAULT_DIR)/selftest.log 2>&1; then \
	  cat $(MODEL_FAULT_DIR)/selftest.log; echo "model-selftest-fault: the self-test passed a three-slot ID"; exit 1; fi
	@grep "ID\|FAIL" $(MODEL_FAULT_DIR)/selftest.log
	@grep -q "^selftest: ID check gives 0x5BD00003" $(MODEL_FAULT_DIR)/selftest.log \
	  || { echo "model-selftest-fault: failed, but not on the ID check, see $(MODEL_FAULT_DIR)/selftest.log"; exit 1; }
	@echo "model-selftest-fault: three-slot ID in a four-slot model rejected as expected"

# synthesize the patched RTL of this top
# Synthesis runs inside the copy, so that its RTL and include folder are the
# patched ones. The derivative's netlist is the ECO's reference for
# equivalence and is not placed: the change is mapped onto spare cells by
# hand.
ECO_SYNTH_DIR := $(if $(filter $(ECO_TOP),$(TOP)),$(ECO_DIR),build/eco/$(TOP))
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/1_synth.v

eco-synth: $(ECO_SYNTH_NETLIST)

# A make that is pointed at the ECO's folder as its build, as the ECO's own
# checks are, leaves the netlist to the flow's rule, which it never runs.
ifneq ($(BUILD),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_STAMP) flow/synth.tcl $(LIB_STAMP)
	@mkdir -p $(ECO_SYNTH_DIR)/logs $(ECO_SYNTH_DIR)/reports
	cd $(ECO_SRC) && BUILD=$(abspath $(ECO_SYNTH_DIR)) LIB_DIR=$(abspath $(LIB_DIR)) TMPDIR=/tmp \
	  yosys -q -c $(abspath flow/synth.tcl) -l $(abspath $(ECO_SYNTH_DIR))/logs/1_synth.log
endif

# the patched three-slot netlist against release 1.3's
# The patch must change nothing in the three-slot block, so its netlist must
# equal release 1.3's cell for cell, and byte for byte the base digest's.
eco-netlist-three:
	$(MAKE) TOP=skardu_sbd build/eco/skardu_sbd/1_synth.v
	$(MAKE) TOP=skardu_sbd check-netlist NETLIST=build/eco/skardu_sbd/1_synth.v NETLIST_DIR=build/checks/eco_netlist
	@wanted=$$(awk '$$1 == "file" && $$2 == "skardu_sbd" && $$3 == "1_synth.v" { print $$4 }' $(BASE_DIGEST)); \
	seen=$$(sha256sum build/eco/skardu_sbd/1_synth.v | cut -d' ' -f1); \
	test -n "$$wanted" || { echo "eco-netlist-three: $(BASE_DIGEST) holds no skardu_sbd 1_synth.v"; exit 1; }; \
	echo "eco-netlist-three: patched $$seen, release 1.3 $$wanted"; \
	test "$$seen" = "$$wanted" || { echo "eco-netlist-three: FAIL the patched three-slot netlist differs from release 1.3's"; exit 1; }
	@echo "eco-netlist-three: the patched three-slot netlist equals release 1.3's"

# the ECO on release 1.4's final database
# The base must first match the committed digest of release 1.4. The first
# session makes the change on a scratch copy without fill and routes the
# rewired nets. The second makes the same change on the base and takes only
# those nets' wires from the scratch copy, so every other wire stays as
# release 1.4 has it.
ECO_SCRIPTS := flow/eco_id.tcl flow/load.tcl
ECO_DIGEST_STAMP := build/checks/$(ECO_TOP)/base_digest/passed
ECO_ONLY = @test "$(TOP)" = "$(ECO_TOP)" || { echo "$@: run with TOP=$(ECO_TOP)"; exit 1; }

.PHONY: eco-route eco-final eco-gds eco-nets eco-layers eco-own-checks eco-base-fails
.PHONY: eco-scan-shift eco-power-parts eco-hold-report eco-views eco-check-views

eco-route: $(ECO_DIR)/6_5_id_routed.odb
eco-final: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds

$(ECO_DIGEST_STAMP): $(ECO_BASE)/1_synth.v $(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.gds \
    $(BASE_DIGEST) scripts/base_digest.py
	$(MAKE) TOP=$(ECO_TOP) check-base-digest

# A make pointed at the ECO's folder as its build, as the ECO's own checks
# and views are, leaves these files to the flow's rules, which it never runs.
ifneq ($(BUILD),$(ECO_DIR))
$(ECO_DIR)/6_5_id_routed.odb: $(ECO_BASE)/6_final.odb $(ECO_DIGEST_STAMP) flow/eco_id_route.tcl $(ECO_SCRIPTS)
	$(ECO_ONLY)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	ECO_BUILD=$(ECO_DIR) flock $(ROUTE_LOCK) $(OPENROAD) -log $(ECO_DIR)/logs/6_5_id_route.log flow/eco_id_route.tcl

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_5_id_routed.odb flow/eco_id_finish.tcl $(ECO_SCRIPTS) $(FUNC_SDC)
	$(ECO_ONLY)
	ECO_BUILD=$(ECO_DIR) $(OPENROAD) -log $(ECO_DIR)/logs/6_final.log flow/eco_id_finish.tcl

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(ECO_DIR)/6_final.def $@ $(ECO_DIR)/reports/routed.png
endif

# nets and masks that the ECO changes
# The rewired nets are named in the ECO's log. Any other net whose wires
# changed, a clock net or the supply wiring that changed fails the target.
# The layer table lists the masks that change, and fails on any layer below
# M1.
ECO_LAYER_TABLE := $(ECO_DIR)/reports/gds_layers.csv

eco-nets: $(ECO_DIR)/6_final.def
	$(MAKE) check-eco-nets BASE_DEF=$(ECO_BASE)/6_final.def ECO_DEF=$(ECO_DIR)/6_final.def ECO_BUILD=$(ECO_DIR) \
	  ECO_NETS="$$(sed -n 's/^eco: rewired net //p' $(ECO_DIR)/logs/6_final.log | tr '\n' ' ')"

eco-layers: $(ECO_DIR)/6_final.gds
	$(MAKE) check-gds-layers BASE_GDS=$(ECO_BASE)/6_final.gds ECO_GDS=$(ECO_DIR)/6_final.gds TABLE=$(ECO_LAYER_TABLE)

# the ECO's own checks
# Every own check of release 1.4 that reads the final database runs on the
# ECO's, with the patched design, into a check folder of its own. The chains
# are not touched by the ECO, so the scan shift check holds the ECO's database
# to release 1.4's chains, and the hold buffers are counted on the ECO's
# routed database against release 1.4's repair stages.
ECO_OLD_FILES := -o $(ECO_DIR)/1_synth.v -o $(ECO_DIR)/6_final.odb -o $(ECO_DIR)/6_final.gds
ECO_CHECKS_MAKE = $(MAKE) TOP=$(ECO_TOP) BUILD=$(ECO_DIR) LIB_DIR=$(ECO_BASE)/lib CHECK_FOLDER=/$(ECO_TOP)_eco \
  CHECK_DESIGN=$(ECO_SRC)/design_sbd4.json CHECK_ID=5BD00004 $(ECO_OLD_FILES) OWN_CHECKS_FLAGS="$(ECO_OLD_FILES)"

eco-own-checks:
	$(ECO_CHECKS_MAKE) own-checks OWN_CHECKS="check-floorplan check-slvt check-clock-tree check-reset-x check-virus-reads \
	  check-detect check-lane check-pins spare-report check-test-mode"

eco-scan-shift:
	$(ECO_CHECKS_MAKE) check-scan-shift SCAN_DATABASE=$(ECO_DIR)/6_final.odb SCAN_CHAINS=$(ECO_BASE)/reports/scan_chains_cts.txt

eco-power-parts:
	$(ECO_CHECKS_MAKE) power-parts POWER_GRADES=$(ECO_TOP)_eco:35.5

eco-hold-report:
	$(ECO_CHECKS_MAKE) hold-report HOLD_BUILD=$(ECO_BASE) HOLD_FINAL_BUILD=$(ECO_DIR)


# every ECO check, past any failure
ECO_ALL_CHECKS := model-selftest eco-netlist-three eco-nets eco-layers eco-own-checks eco-scan-shift eco-power-parts \
  eco-hold-report eco-spare-report eco-picture

.PHONY: eco-all-checks
eco-all-checks:
	$(ECO_ONLY)
	@passed=""; failed=""; \
	for check in $(ECO_ALL_CHECKS); do \
	  if $(MAKE) $$check; then passed="$$passed $$check"; else failed="$$failed $$check"; fi; \
	done; \
	echo "eco-all-checks: passed:$${passed:- none}"; \
	echo "eco-all-checks: failed:$${failed:- none}"; \
	test -z "$$failed"

# the patched bench and equivalence on release 1.4's derivative
# The patched bench must fail on release 1.4's RTL at the ID read, and
# equivalence and gate simulation must fail on release 1.4's final netlist,
# equivalence at the three ID bits of the register read data. The target
# passes only when every run fails so, and prints their failing lines.
ECO_ON_BASE = $(SIGNOFF_OUT)/eco_on_release_1_4
ECO_ID_MISMATCH := ID: read 5bd00003 from 0000, expected 5bd00004

eco-base-fails: kit-libs $(ECO_STAMP) $(ECO_DIR)/1_synth.v $(ECO_BASE)/6_final.odb
	$(ECO_ONLY)
	@mkdir -p $(ECO_ON_BASE)
	@if signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(ECO_ON_BASE)/rtl --only bench \
	    -D eco_design=$(ECO_SRC)/design_sbd4_base_rtl.json > $(ECO_ON_BASE)/rtl.log 2>&1; then \
	  cat $(ECO_ON_BASE)/rtl.log; echo "eco-base-fails: the patched bench passed on release 1.4's RTL"; exit 1; fi
	@grep -e '^FAIL' -e '^SIGNOFF' $(ECO_ON_BASE)/rtl.log
	@grep -rqF "$(ECO_ID_MISMATCH)" $(ECO_ON_BASE)/rtl \
	  || { echo "eco-base-fails: the bench failed on release 1.4's RTL, but not at the ID read"; exit 1; }
	@echo "eco-base-fails: release 1.4's RTL: $(ECO_ID_MISMATCH)"
	@if signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(ECO_ON_BASE)/netlist --only equiv,gatesim \
	    -D final_odb=$(ECO_BASE)/6_final.odb > $(ECO_ON_BASE)/netlist.log 2>&1; then \
	  cat $(ECO_ON_BASE)/netlist.log; echo "eco-base-fails: release 1.4's final netlist passed"; exit 1; fi
	@grep -e '^FAIL' -e '^SIGNOFF' $(ECO_ON_BASE)/netlist.log
	@grep -q '^FAIL  equiv' $(ECO_ON_BASE)/netlist.log && grep -q '^FAIL  gatesim' $(ECO_ON_BASE)/netlist.log \
	  || { echo "eco-base-fails: release 1.4's final netlist did not fail both equivalence and gate simulation"; exit 1; }
	@grep -rqF "$(ECO_ID_MISMATCH)" $(ECO_ON_BASE)/netlist \
	  || { echo "eco-base-fails: gate simulation failed, but not at the ID read"; exit 1; }
	@points=$$(find $(ECO_ON_BASE)/netlist -name points.txt | head -n 1); \
	test -n "$$points" || { echo "eco-base-fails: equivalence left no points.txt"; exit 1; }; \
	grep 'core_rdata' $$points; \
	others=$$(grep -v '^#' $$points | grep -v -e 'core_rdata\[[012]\]' -e '^ *$$' | wc -l); \
	grep -q 'core_rdata\[0\]' $$points && grep -q 'core_rdata\[1\]' $$points && grep -q 'core_rdata\[2\]' $$points \
	  && [ "$$others" -eq 0 ] \
	  || { echo "eco-base-fails: equivalence did not fail at ID bits 0 to 2 alone, see $$points"; exit 1; }
	@echo "eco-base-fails: release 1.4's RTL and final netlist fail release 1.5's bench and equivalence as expected"

# hand-off views of release 1.5
# The derivative's views are written from the ECO's database by the same
# rules as release 1.4's, under the cell name skardu_sbd4. The ECO changes no
# pin or obstruction, so the LEF abstract must equal release 1.4's.
ECO_MAKE_VIEWS = $(MAKE) TOP=$(ECO_TOP) BUILD=$(ECO_DIR) LIB_DIR=$(ECO_BASE)/lib \
  -o $(ECO_DIR)/6_final.odb -o $(ECO_DIR)/6_final.gds

eco-views: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds
	$(ECO_ONLY)
	$(ECO_MAKE_VIEWS) views
	$(MAKE) TOP=$(ECO_TOP) $(ECO_BASE)/views/$(ECO_TOP).lef
	cmp $(ECO_DIR)/views/$(ECO_TOP).lef $(ECO_BASE)/views/$(ECO_TOP).lef
	@echo "eco-views: the LEF abstract equals release 1.4's"

eco-check-views: eco-views
	$(ECO_MAKE_VIEWS) check-views
