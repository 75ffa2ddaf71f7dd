# Project checks beyond sign-off

CHECKS_DIR := build/checks
CHECK_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_CELL_DIR)/empty.v
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# newest placed or routed database, and the newest with scan chains
CHECK_DATABASE ?= $(firstword $(shell ls -t $(BUILD)/[4-9]_*.odb 2>/dev/null))
SCAN_DATABASE ?= $(firstword $(shell ls -t $(BUILD)/4_stitch.odb $(BUILD)/4_repair.odb $(BUILD)/[5-9]_*.odb 2>/dev/null))

.PHONY: check-cells check-reset-x check-reset-x-rtl check-scan-shift check-slvt
.PHONY: check-reset-x-fault check-scan-shift-fault check-slvt-fault checks-faults
.PHONY: ir-report check-ir-report-fault check-virus-reads check-virus-reads-fault

# kit cell models for every flavour
# The kit models cover RVT only, so each flavour is a renamed copy. Flip-flops
# get a 10 ps clock-to-output delay, because zero-delay flops race the extra
# delta cycles of gated and buffered clocks.
check-cells: $(CHECK_CELLS)

$(CHECK_CELLS): $(KIT_CELL_FILES) scripts/checks.mk
	@mkdir -p $(@D)
	@echo "checks: kit cell models for L, SL and R into $@"
	@temporary=$@.$$$$; \
	for vt in L SL R; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/buf (QN, int_fwire_IQN);/buf #(0.01) (QN, int_fwire_IQN);/' \
	      -e '/ifnone/d' $(KIT_CELL_FILES) \
	  | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }'; \
	done > $$temporary && \
	awk '/^primitive/ { name = $$2; keep = !(name in seen); seen[name] = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
	  $(KIT_CELL_FILES) >> $$temporary && \
	mv $$temporary $@

# no unknown control output after reset
check-reset-x: $(CHECK_CELLS) $(BUILD)/1_synth.v
	scripts/check_reset_x.sh netlist

check-reset-x-rtl: $(CHECK_CELLS)
	scripts/check_reset_x.sh rtl

# scan shift through every chain
# The chains are stitched again after the clock tree, so a database from the
# tree stage on is held to the report of the restitched chains.
SCAN_CHAINS = $(if $(filter $(BUILD)/6_%,$(SCAN_DATABASE)),$(BUILD)/reports/scan_chains_cts.txt,$(BUILD)/reports/scan_chains.txt)

check-scan-shift: $(CHECK_CELLS)
	DATABASE=$(SCAN_DATABASE) CHAINS=$(SCAN_CHAINS) python3 scripts/check_scan_shift.py

# SLVT share
check-slvt:
	DATABASE=$(CHECK_DATABASE) $(CHECK_OPENROAD) scripts/check_slvt.tcl

# faults that each check must reject
# Each target passes only when its check fails on the bad input.
checks-faults: check-reset-x-fault check-scan-shift-fault check-slvt-fault check-ir-report-fault check-virus-reads-fault \
  check-detect-fault check-pins-fault check-spare-flops-fault hold-report-fault power-parts-fault \
  check-restitch-fault check-base-instances-fault check-gds-layers-fault check-test-mode-fault eco-nets-fault

check-reset-x-fault: $(CHECK_CELLS)
	@rm -rf $(CHECKS_DIR)/fault_reset/rtl && mkdir -p $(CHECKS_DIR)/fault_reset
	@cp -r rtl $(CHECKS_DIR)/fault_reset/rtl
	sed -i -f tests/faults/input_count_no_reset.sed $(CHECKS_DIR)/fault_reset/rtl/sbd_input_stage.sv
	@if RTL_DIR=$(CHECKS_DIR)/fault_reset/rtl WORK=$(CHECKS_DIR)/fault_reset/run scripts/check_reset_x.sh rtl; then \
	  echo "check-reset-x-fault: the check passed a bad input"; exit 1; \
	else echo "check-reset-x-fault: rejected as expected"; fi

check-scan-shift-fault: $(CHECK_CELLS)
	@mkdir -p $(CHECKS_DIR)/fault_scan
	DATABASE=$(BUILD)/4_stitch.odb OUTPUT=$(CHECKS_DIR)/fault_scan/links_swapped.odb \
	  $(CHECK_OPENROAD) tests/faults/scan_links_swapped.tcl
	@if DATABASE=$(CHECKS_DIR)/fault_scan/links_swapped.odb WORK=$(CHECKS_DIR)/fault_scan/run \
	    python3 scripts/check_scan_shift.py; then \
	  echo "check-scan-shift-fault: the check passed a bad input"; exit 1; \
	else echo "check-scan-shift-fault: rejected as expected"; fi

check-slvt-fault:
	@if DATABASE=$(CHECK_DATABASE) SLVT_LIMIT=0 $(CHECK_OPENROAD) scripts/check_slvt.tcl; then \
	  echo "check-slvt-fault: the check passed a bad input"; exit 1; \
	else echo "check-slvt-fault: rejected as expected"; fi

# IR report tables and maps from a sign-off run
IR_RUN ?= $(SIGNOFF_OUT)/$(TOP)
IR_BEFORE ?=
IR_NAME ?= final

ir-report:
	@mkdir -p $(CHECKS_DIR)/ir
	python3 scripts/ir_report.py $(IR_RUN) $(IR_BEFORE) --name $(IR_NAME) \
	  --maps $(CHECKS_DIR)/ir --out $(CHECKS_DIR)/ir/$(IR_NAME).rst

check-ir-report-fault:
	@mkdir -p $(CHECKS_DIR)/fault_ir
	@if python3 scripts/ir_report.py tests/faults/ir_truncated_csv --maps $(CHECKS_DIR)/fault_ir; then \
	  echo "check-ir-report-fault: the report passed a truncated voltage file"; exit 1; \
	else echo "check-ir-report-fault: rejected as expected"; fi

# slot macro reads in the power-virus window
check-virus-reads:
	THREADS=$(THREADS) tb/check_virus_reads.sh design

check-virus-reads-fault:
	THREADS=$(THREADS) tb/check_virus_reads.sh fault

# restitching that moves functional loads
# The clock tree stage runs up to the restitching on a copy of the placed
# database, with the scan output path allowed through buffers that also drive
# functional loads. The check of functional drivers must stop it.
RESTITCH_FAULT_DIR := $(CHECKS_DIR)/fault_restitch

check-restitch-fault: $(BUILD)/5_place.odb
	@rm -rf $(RESTITCH_FAULT_DIR) && mkdir -p $(RESTITCH_FAULT_DIR)/flow $(RESTITCH_FAULT_DIR)/reports $(RESTITCH_FAULT_DIR)/logs
	@cp flow/load.tcl $(BUILD)/5_place.odb $(RESTITCH_FAULT_DIR)/
	@mv $(RESTITCH_FAULT_DIR)/load.tcl $(RESTITCH_FAULT_DIR)/flow/
	@awk '/^restitch_chains/ {print; exit} {print}' flow/cts.tcl > $(RESTITCH_FAULT_DIR)/flow/cts.tcl
	@sed -f tests/faults/restitch_shared_tail.sed flow/scan_restitch.tcl > $(RESTITCH_FAULT_DIR)/flow/scan_restitch.tcl
	@if BUILD=$(RESTITCH_FAULT_DIR) $(OPENROAD) -log $(RESTITCH_FAULT_DIR)/logs/cts.log \
	    $(RESTITCH_FAULT_DIR)/flow/cts.tcl > /dev/null 2>&1; then \
	  echo "check-restitch-fault: restitching passed a moved functional load"; exit 1; fi
	@grep -m 3 "ERROR" $(RESTITCH_FAULT_DIR)/logs/cts.log
	@grep -q "scan_restitch: ERROR .* now from" $(RESTITCH_FAULT_DIR)/logs/cts.log \
	  || { echo "check-restitch-fault: stopped, but not by the driver check"; exit 1; }
	@echo "check-restitch-fault: moved functional loads rejected as expected"

# cell area and setup slack per unit on the final database
unit-report: $(BUILD)/6_final.odb
	DATABASE=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef CLOCK_TREE_BUILT=1 \
	  UNIT_REPORT=$(BUILD)/reports/units_final.txt $(CHECK_OPENROAD) scripts/unit_slack.tcl
