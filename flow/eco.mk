# Release 1.2: functional ECO in metal on the release 1.1 database

ECO_PATCH := eco/release_1_2.patch
ECO_SRC := build/eco/src
ECO_BUILD := build/$(TOP)_eco
ECO_STAMP := $(ECO_SRC)/.patched
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
BENCH_FILES := $(wildcard tb/*.sv tb/*.sh tb/*.mk)

.PHONY: eco-source eco-synth

# patch a copy of the RTL and testbench
# The frozen sources stay as they are, so that make still rebuilds release
# 1.1's database from them. The copy's design.json names the patched files,
# and design_rtl_1_1.json the patched bench on release 1.1's RTL.
eco-source: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCH) $(RTL_FILES) $(BENCH_FILES) design.json
	@echo "eco: patching a copy of rtl/ and tb/ in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH)
	@python3 -c "import json, sys; \
	  design = json.load(open('design.json')); \
	  patched = lambda path: '$(ECO_SRC)/' + path if path.startswith(('rtl/', 'tb/')) else path; \
	  design['files'] = [patched(path) for path in design['files']]; \
	  design['bench']['files'] = [patched(path) for path in design['bench']['files']]; \
	  json.dump(design, open('$(ECO_SRC)/design.json', 'w'), indent=2); \
	  design['files'] = [path.replace('$(ECO_SRC)/', '') for path in design['files']]; \
	  json.dump(design, open('$(ECO_SRC)/design_rtl_1_1.json', 'w'), indent=2)"
	@touch $@

# synthesize the patched RTL
# The netlist is the ECO's reference for equivalence. It is not placed: the
# change is derived from the RTL and mapped onto spare cells by hand.
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_STAMP) flow/synth.tcl $(LIB_STAMP)
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
	  TMPDIR=/tmp yosys -q -c flow/synth.tcl -l $(ECO_BUILD)/logs/1_synth.log

# apply the ECO to the release 1.1 database
# The first session makes the change on a scratch copy and routes the
# rewired nets. The second makes the same change on the release 1.1 database
# and takes only those nets' wires from the scratch copy, so every other wire
# stays as release 1.1 has it.
ECO_DATABASE := $(ECO_BUILD)/6_final.odb
ECO_SCRIPTS := flow/eco_test_mode.tcl flow/load.tcl

.PHONY: eco-route eco-gds eco-nets eco-nets-fault eco-views eco-check-views

eco-route: $(ECO_DATABASE)

$(ECO_BUILD)/eco_routed.odb: $(BUILD)/6_final.odb flow/eco_test_mode_route.tcl $(ECO_SCRIPTS)
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_BUILD=$(ECO_BUILD) $(OPENROAD) -log $(ECO_BUILD)/logs/6_eco_route.log flow/eco_test_mode_route.tcl

$(ECO_DATABASE): $(ECO_BUILD)/eco_routed.odb flow/eco_test_mode_finish.tcl $(ECO_SCRIPTS) $(FUNC_SDC)
	ECO_BUILD=$(ECO_BUILD) $(OPENROAD) -log $(ECO_BUILD)/logs/6_eco_finish.log flow/eco_test_mode_finish.tcl

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_DATABASE)

# stream the ECO's GDS and draw it
eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.gds: $(ECO_DATABASE) flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(ECO_BUILD)/6_final.def $@ $(ECO_BUILD)/reports/routed.png

# nets whose wiring changed
# The rewired nets are named in the ECO's log. Any other net whose wires
# changed is listed, and a clock net or the supply wiring that changed fails
# the target.
ECO_NET_TABLE := $(ECO_BUILD)/reports/eco_nets.csv

eco-nets: $(ECO_DATABASE)
	python3 scripts/eco_net_diff.py $(BUILD)/6_final.def $(ECO_BUILD)/6_final.def $(ECO_NET_TABLE) \
	  --touched $$(sed -n 's/^eco: rewired net //p' $(ECO_BUILD)/logs/6_eco_finish.log)

# own checks of release 1.2
# Each check of release 1.1 that reads the final database runs on the ECO's.
# The chains are not touched by the ECO, so the scan shift check holds the
# ECO's database to release 1.1's restitched chains.
.PHONY: eco-own-checks eco-spare-report eco-picture eco-release-1-1-fails

eco-own-checks:
	$(MAKE) check-base-instances
	$(MAKE) check-base-instances BASE_DATABASE=$(ECO_DATABASE)
	$(MAKE) eco-nets
	$(MAKE) check-test-mode DATABASE=$(ECO_DATABASE)
	$(MAKE) check-gds-layers
	$(MAKE) check-floorplan DATABASE=$(ECO_DATABASE)
	$(MAKE) check-slvt CHECK_DATABASE=$(ECO_DATABASE)
	$(MAKE) check-clock-tree CLOCK_CHECK_DATABASE=$(ECO_DATABASE)
	$(MAKE) check-reset-x NETLIST=$(ECO_BUILD)/1_synth.v
	$(MAKE) check-scan-shift SCAN_DATABASE=$(ECO_DATABASE) SCAN_CHAINS=$(BUILD)/reports/scan_chains_cts.txt
	$(MAKE) check-pins DATABASE=$(ECO_DATABASE)
	$(MAKE) power-parts POWER_RUN=$(SIGNOFF_OUT)/$(TOP)_eco POWER_DATABASE=$(ECO_DATABASE)
	$(MAKE) eco-spare-report
	$(MAKE) eco-picture

# spares of the ECO's database, with those in use
eco-spare-report:
	DATABASE=$(ECO_DATABASE) REPORTS=$(ECO_BUILD)/reports \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/spare_report.log scripts/spare_report.tcl

# hand-off views of release 1.2
# The views of the ECO's database are written and checked by the same rules
# as release 1.1's. The ECO changes no pin or obstruction, so the LEF abstract
# must equal release 1.1's.
ECO_MAKE_VIEWS = $(MAKE) BUILD=$(ECO_BUILD) LIB_DIR=$(LIB_DIR) -o $(ECO_DATABASE) -o $(ECO_BUILD)/6_final.gds

eco-views: $(ECO_DATABASE) $(ECO_BUILD)/6_final.gds $(BUILD)/views/$(TOP).lef
	$(ECO_MAKE_VIEWS) views
	cmp $(ECO_BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP).lef
	@echo "eco-views: the LEF abstract equals release 1.1's"

eco-check-views: eco-views
	$(ECO_MAKE_VIEWS) check-views

# layout picture with the spares in use marked
eco-picture: eco-spare-report $(ECO_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/reports/spares.csv \
	  $(ECO_BUILD)/reports/routed_spares.png

# a clock net's wire moved in a copy of the base DEF
# The target passes only when the net comparison fails on that clock net.
ECO_NETS_FAULT_DIR := build/checks/eco_nets_fault

eco-nets-fault: $(BUILD)/6_final.def
	@rm -rf $(ECO_NETS_FAULT_DIR) && mkdir -p $(ECO_NETS_FAULT_DIR)
	python3 tests/faults/def_clock_wire_moved.py $(BUILD)/6_final.def $(ECO_NETS_FAULT_DIR)/clock_wire_moved.def
	@if python3 scripts/eco_net_diff.py $(BUILD)/6_final.def $(ECO_NETS_FAULT_DIR)/clock_wire_moved.def \
	    $(ECO_NETS_FAULT_DIR)/eco_nets.csv > $(ECO_NETS_FAULT_DIR)/check.log 2>&1; then \
	  cat $(ECO_NETS_FAULT_DIR)/check.log; echo "eco-nets-fault: the comparison passed a moved clock wire"; exit 1; fi
	@grep FAIL $(ECO_NETS_FAULT_DIR)/check.log
	@grep -q 'FAIL clock net .* changed (wires)' $(ECO_NETS_FAULT_DIR)/check.log \
	  || { echo "eco-nets-fault: failed, but not on the clock net, see $(ECO_NETS_FAULT_DIR)/check.log"; exit 1; }
	@echo "eco-nets-fault: moved clock wire rejected as expected"

# the release 1.2 bench on release 1.1
# The patched bench must fail on release 1.1's RTL, and equivalence and gate
# simulation must fail on release 1.1's final netlist. The target passes only
# when both runs fail, and prints their failing lines.
ECO_ON_1_1 = $(SIGNOFF_OUT)/eco_on_release_1_1

eco-release-1-1-fails: kit-libs $(ECO_STAMP) $(ECO_BUILD)/1_synth.v $(BUILD)/6_final.odb
	@mkdir -p $(ECO_ON_1_1)
	@if signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(ECO_ON_1_1)/rtl --only bench \
	    -D eco_design=$(ECO_SRC)/design_rtl_1_1.json > $(ECO_ON_1_1)/rtl.log 2>&1; then \
	  cat $(ECO_ON_1_1)/rtl.log; echo "eco-release-1-1-fails: the bench passed on release 1.1's RTL"; exit 1; fi
	@grep -e '^FAIL' -e 'fail run' -e '^SIGNOFF' $(ECO_ON_1_1)/rtl.log
	@if signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(ECO_ON_1_1)/netlist --only equiv,gatesim \
	    -D final_odb=$(BUILD)/6_final.odb > $(ECO_ON_1_1)/netlist.log 2>&1; then \
	  cat $(ECO_ON_1_1)/netlist.log; echo "eco-release-1-1-fails: release 1.1's final netlist passed"; exit 1; fi
	@grep -e '^FAIL' -e 'fail ' -e '^SIGNOFF' $(ECO_ON_1_1)/netlist.log
	@grep -q '^FAIL  bench' $(ECO_ON_1_1)/rtl.log && grep -q '^FAIL  gatesim' $(ECO_ON_1_1)/netlist.log \
	  || { echo "eco-release-1-1-fails: not failed in the bench and in gate simulation"; exit 1; }
	@echo "eco-release-1-1-fails: release 1.1's RTL and final netlist fail release 1.2's bench as expected"
