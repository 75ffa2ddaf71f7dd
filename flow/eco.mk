# Metal-only ECO on a frozen layout

# base and ECO builds
# A metal-only change is made on a copy of a released build. Each comparison
# below takes both builds from these variables, so it can be pointed at any
# pair of databases, DEF files or GDS files.
BASE_BUILD ?= $(BUILD)
ECO_BUILD ?= $(BUILD)_eco
BASE_DATABASE ?= $(BASE_BUILD)/6_final.odb
ECO_DATABASE ?= $(ECO_BUILD)/6_final.odb
BASE_DEF ?= $(BASE_BUILD)/6_final.def
ECO_DEF ?= $(ECO_BUILD)/6_final.def
BASE_GDS ?= $(BASE_BUILD)/6_final.gds
ECO_GDS ?= $(ECO_BUILD)/6_final.gds

.PHONY: check-eco-nets eco-nets-fault eco-spare-report eco-picture

# nets whose wiring changed
# ECO_NETS names the nets that the ECO rewires on purpose. Any other net whose
# wires changed is listed, and a clock net or supply wiring that changed, or a
# net that changed its pins without being named, fails the target.
ECO_NETS ?=
ECO_NET_TABLE = $(ECO_BUILD)/reports/eco_nets.csv

check-eco-nets:
	@mkdir -p $(dir $(ECO_NET_TABLE))
	python3 scripts/eco_net_diff.py $(BASE_DEF) $(ECO_DEF) $(ECO_NET_TABLE) --touched $(ECO_NETS)

# a clock net's wire moved in a copy of the base DEF
# The target passes only when the net comparison fails on that clock net.
ECO_NETS_FAULT_DIR = $(CHECKS_DIR)/eco_nets_fault

eco-nets-fault: $(BASE_DEF)
	@rm -rf $(ECO_NETS_FAULT_DIR) && mkdir -p $(ECO_NETS_FAULT_DIR)
	python3 tests/faults/def_clock_wire_moved.py $(BASE_DEF) $(ECO_NETS_FAULT_DIR)/clock_wire_moved.def
	@if python3 scripts/eco_net_diff.py $(BASE_DEF) $(ECO_NETS_FAULT_DIR)/clock_wire_moved.def \
	    $(ECO_NETS_FAULT_DIR)/eco_nets.csv > $(ECO_NETS_FAULT_DIR)/check.log 2>&1; then \
	  cat $(ECO_NETS_FAULT_DIR)/check.log; echo "eco-nets-fault: the comparison passed a moved clock wire"; exit 1; fi
	@grep FAIL $(ECO_NETS_FAULT_DIR)/check.log
	@grep -q 'FAIL clock net .* changed (wires)' $(ECO_NETS_FAULT_DIR)/check.log \
	  || { echo "eco-nets-fault: failed, but not on the clock net, see $(ECO_NETS_FAULT_DIR)/check.log"; exit 1; }
	@echo "eco-nets-fault: moved clock wire rejected as expected"

# spares of the ECO's database, with those in use
eco-spare-report:
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	DATABASE=$(ECO_DATABASE) REPORTS=$(ECO_BUILD)/reports \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/spare_report.log scripts/spare_report.tcl

# layout picture with the spares in use marked
eco-picture: eco-spare-report
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_GDS) $(ECO_BUILD)/reports/spares.csv \
	  $(ECO_BUILD)/reports/routed_spares.png
