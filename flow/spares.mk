# Spare cells

# stage between timing repair and detailed placement
$(BUILD)/4_spares.odb: $(BUILD)/4_repair.odb flow/spares.tcl flow/load.tcl
	$(OPENROAD) -log $(LOG_DIR)/4_spares.log flow/spares.tcl

.PHONY: spares spare-report check-spare-flops-fault
spares: $(BUILD)/4_spares.odb

# list the spares of the newest database that holds them
SPARE_DATABASE ?= $(firstword $(shell ls -t $(BUILD)/4_spares.odb $(BUILD)/5_place.odb $(BUILD)/6_*.odb 2>/dev/null))

SPARE_REPORTS ?= $(BUILD)/reports

spare-report:
	@test -n "$(SPARE_DATABASE)" || { echo "spare-report: no database in $(BUILD)"; exit 1; }
	@mkdir -p $(SPARE_REPORTS)
	DATABASE=$(SPARE_DATABASE) REPORTS=$(SPARE_REPORTS) \
	  $(OPENROAD) -log $(SPARE_REPORTS)/spare_report.log scripts/spare_report.tcl

# a flip-flop without scan that is no spare
# The floorplan check and the scan shift check must both reject it.
SPARE_FAULT_DIR := $(BUILD)/fault_spares

check-spare-flops-fault: $(BUILD)/4_spares.odb check-cells
	@mkdir -p $(SPARE_FAULT_DIR)
	DATABASE=$(BUILD)/4_spares.odb OUTPUT=$(SPARE_FAULT_DIR)/stray_flop.odb \
	  $(OPENROAD) -log $(SPARE_FAULT_DIR)/stray_flop.log tests/faults/spare_flop_renamed.tcl
	@if DATABASE=$(SPARE_FAULT_DIR)/stray_flop.odb \
	    $(OPENROAD) -log $(SPARE_FAULT_DIR)/check_floorplan.log scripts/check_floorplan.tcl; then \
	  echo "check-spare-flops-fault: the floorplan check passed a flip-flop without scan"; exit 1; \
	else echo "check-spare-flops-fault: floorplan check rejected it as expected"; fi
	@if DATABASE=$(SPARE_FAULT_DIR)/stray_flop.odb CHAINS=$(BUILD)/reports/scan_chains.txt \
	    WORK=$(SPARE_FAULT_DIR)/scan_shift THREADS=$(THREADS) \
	    python3 scripts/check_scan_shift.py; then \
	  echo "check-spare-flops-fault: the scan shift check passed a flip-flop without scan"; exit 1; \
	else echo "check-spare-flops-fault: scan shift check rejected it as expected"; fi
