# Project checks beyond sign-off

# settings of each top
# The three-slot layout is closed at 800 ps and judged in its released grade
# (1.25 GHz), and its power is split in both grades, each bar 28.8 pJ a cycle
# (Skardu-SBD Specification, section Power grid and IR). The four-slot
# derivative is closed and signed off at 1.0 GHz alone, and its outputs go
# into folders of their own. TEST_MODE_FAULT_PERIOD_PS is a clk period that
# the top is not judged at.
ifeq ($(TOP),skardu_sbd)
CHECK_DESIGN := design_1g25.json
CHECK_ID := 5BD00003
CHECK_PERIOD_PS := 800
TEST_MODE_FAULT_PERIOD_PS := 1000
VIRUS_PERIOD_NS := 0.8
POWER_GRADES := skardu_sbd_1g25:36.0 skardu_sbd:28.8
CLOCK_INSERTION_LIMIT_PS := 350
CLOCK_SKEW_LIMIT_PS := 80
SLVT_LIMIT := 32.0
HOLD_BUFFER_LIMIT := 1500
SPARE_SHARE_PCT := 1.0
CHECK_FOLDER :=
else ifeq ($(TOP),skardu_sbd4)
CHECK_DESIGN := design_sbd4.json
CHECK_ID := 5BD00004
CHECK_PERIOD_PS := 1000
TEST_MODE_FAULT_PERIOD_PS := 800
VIRUS_PERIOD_NS := 1.0
POWER_GRADES := skardu_sbd4:35.5
CLOCK_INSERTION_LIMIT_PS := 350
CLOCK_SKEW_LIMIT_PS := 80
SLVT_LIMIT := 32.0
HOLD_BUFFER_LIMIT := 2000
SPARE_SHARE_PCT := 1.0
CHECK_FOLDER := /skardu_sbd4
else
$(error scripts/checks.mk has no check settings for TOP=$(TOP))
endif
export CHECK_PERIOD_PS CLOCK_INSERTION_LIMIT_PS CLOCK_SKEW_LIMIT_PS SLVT_LIMIT HOLD_BUFFER_LIMIT SPARE_SHARE_PCT

CHECKS_DIR := build/checks$(CHECK_FOLDER)
PINS_DIR := $(CHECKS_DIR)/pins
CHECK_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_CELL_DIR)/empty.v
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# newest placed or routed database, and the newest with scan chains
# A database that make is given, as the own checks give the final one, comes
# first.
CHECK_DATABASE ?= $(or $(DATABASE),$(firstword $(shell ls -t $(BUILD)/[4-9]_*.odb 2>/dev/null)))
SCAN_DATABASE ?= $(or $(DATABASE),$(firstword $(shell ls -t $(BUILD)/4_stitch.odb $(BUILD)/4_repair.odb $(BUILD)/[5-9]_*.odb 2>/dev/null)))

# slot count of the top, from its RTL
CHECK_SLOTS = $(shell sed -n 's/^ *localparam int SLOTS = \([0-9]*\).*/\1/p' rtl/$(TOP).sv)

.PHONY: check-cells check-reset-x check-reset-x-rtl check-scan-shift check-slvt
.PHONY: check-reset-x-fault check-scan-shift-fault check-scan-held-fault check-slvt-fault checks-faults
.PHONY: ir-report check-ir-report-fault check-virus-reads check-virus-reads-fault check-test-mode-period-fault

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
	NETLIST=$(BUILD)/1_synth.v DESIGN=$(CHECK_DESIGN) ID=$(CHECK_ID) CELLS=$(CHECK_CELLS) WORK=$(CHECKS_DIR)/reset_x_netlist \
	  scripts/check_reset_x.sh netlist

check-reset-x-rtl: $(CHECK_CELLS)
	DESIGN=$(CHECK_DESIGN) ID=$(CHECK_ID) CELLS=$(CHECK_CELLS) WORK=$(CHECKS_DIR)/reset_x_rtl scripts/check_reset_x.sh rtl

# scan shift through every chain
# The chains are stitched again after the clock tree, so a database from the
# tree stage on is held to the report of the restitched chains.
SCAN_CHAINS = $(if $(filter $(BUILD)/6_%,$(SCAN_DATABASE)),$(BUILD)/reports/scan_chains_cts.txt,$(BUILD)/reports/scan_chains.txt)

check-scan-shift: $(CHECK_CELLS)
	DATABASE=$(SCAN_DATABASE) CHAINS=$(SCAN_CHAINS) CELLS=$(CHECK_CELLS) WORK=$(CHECKS_DIR)/scan_shift \
	  THREADS=$(THREADS) python3 scripts/check_scan_shift.py

# SLVT share, by unit
check-slvt:
	DATABASE=$(CHECK_DATABASE) $(CHECK_OPENROAD) scripts/check_slvt.tcl

# own checks that sign-off runs on the final database
OWN_CHECKS := check-floorplan check-slvt check-clock-tree check-reset-x check-scan-shift check-virus-reads \
  check-detect check-lane check-pins power-parts spare-report hold-report check-test-mode

# faults that each check must reject
# Each target passes only when its check fails on the bad input.
checks-faults: check-reset-x-fault check-scan-shift-fault check-scan-held-fault check-slvt-fault \
  check-clock-tree-fault check-ir-report-fault check-ir-limit-fault check-virus-reads-fault \
  check-detect-fault check-pins-fault check-spare-flops-fault spare-share-fault hold-report-fault hold-limit-fault \
  power-parts-fault power-bar-fault check-test-mode-period-fault \
  check-restitch-fault check-base-instances-fault check-gds-layers-fault check-test-mode-fault eco-nets-fault \
  check-lane-fault check-detect-pair-fault check-unit-mutants check-grades-fault model-selftest-fault

check-reset-x-fault: $(CHECK_CELLS)
	@rm -rf $(CHECKS_DIR)/fault_reset/rtl && mkdir -p $(CHECKS_DIR)/fault_reset
	@cp -r rtl $(CHECKS_DIR)/fault_reset/rtl
	sed -i -f tests/faults/input_count_no_reset.sed $(CHECKS_DIR)/fault_reset/rtl/sbd_input_stage.sv
	@if RTL_DIR=$(CHECKS_DIR)/fault_reset/rtl DESIGN=$(CHECK_DESIGN) ID=$(CHECK_ID) CELLS=$(CHECK_CELLS) \
	    WORK=$(CHECKS_DIR)/fault_reset/run scripts/check_reset_x.sh rtl; then \
	  echo "check-reset-x-fault: the check passed a bad input"; exit 1; \
	else echo "check-reset-x-fault: rejected as expected"; fi

check-scan-shift-fault: $(CHECK_CELLS)
	@mkdir -p $(CHECKS_DIR)/fault_scan
	DATABASE=$(BUILD)/4_stitch.odb OUTPUT=$(CHECKS_DIR)/fault_scan/links_swapped.odb \
	  $(CHECK_OPENROAD) tests/faults/scan_links_swapped.tcl
	@if DATABASE=$(CHECKS_DIR)/fault_scan/links_swapped.odb CHAINS=$(BUILD)/reports/scan_chains.txt \
	    CELLS=$(CHECK_CELLS) WORK=$(CHECKS_DIR)/fault_scan/run THREADS=$(THREADS) \
	    python3 scripts/check_scan_shift.py; then \
	  echo "check-scan-shift-fault: the check passed a bad input"; exit 1; \
	else echo "check-scan-shift-fault: rejected as expected"; fi

# test_mode_held swapped to a scan flop and spliced into chain 3
# The scan shift check must reject it on its place in the chain, and the
# floorplan check on its scan master.
HELD_FAULT_DIR = $(CHECKS_DIR)/fault_held

check-scan-held-fault: $(CHECK_CELLS)
	@rm -rf $(HELD_FAULT_DIR) && mkdir -p $(HELD_FAULT_DIR)
	DATABASE=$(SCAN_DATABASE) OUTPUT=$(HELD_FAULT_DIR)/held_stitched.odb \
	  $(CHECK_OPENROAD) tests/faults/test_mode_held_stitched.tcl
	@if DATABASE=$(HELD_FAULT_DIR)/held_stitched.odb CHAINS=$(SCAN_CHAINS) CELLS=$(CHECK_CELLS) \
	    WORK=$(HELD_FAULT_DIR)/scan_shift THREADS=$(THREADS) \
	    python3 scripts/check_scan_shift.py > $(HELD_FAULT_DIR)/scan_shift.log 2>&1; then \
	  cat $(HELD_FAULT_DIR)/scan_shift.log; echo "check-scan-held-fault: the scan shift check passed it"; exit 1; fi
	@grep ERROR $(HELD_FAULT_DIR)/scan_shift.log
	@grep -q 'ERROR u_output.test_mode_held.* is flop 100 of chain 3' $(HELD_FAULT_DIR)/scan_shift.log \
	  || { echo "check-scan-held-fault: rejected, but not for the flop in chain 3, see $(HELD_FAULT_DIR)/scan_shift.log"; exit 1; }
	@echo "check-scan-held-fault: scan shift check rejected it as expected"
	@if DATABASE=$(HELD_FAULT_DIR)/held_stitched.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	    > $(HELD_FAULT_DIR)/floorplan.log 2>&1; then \
	  cat $(HELD_FAULT_DIR)/floorplan.log; echo "check-scan-held-fault: the floorplan check passed it"; exit 1; fi
	@grep -q 'FAIL u_output.test_mode_held.* is SDFH' $(HELD_FAULT_DIR)/floorplan.log \
	  || { echo "check-scan-held-fault: floorplan check failed, but not on the flop, see $(HELD_FAULT_DIR)/floorplan.log"; exit 1; }
	@echo "check-scan-held-fault: floorplan check rejected it as expected"

# lane cells swapped to SLVT in a copy of the database
# The check keeps its own limit, so the target passes only when it fails on
# the share, whatever SLVT the layout itself holds.
SLVT_FAULT_DIR = $(CHECKS_DIR)/fault_slvt

check-slvt-fault:
	@mkdir -p $(SLVT_FAULT_DIR)
	DATABASE=$(CHECK_DATABASE) OUTPUT=$(SLVT_FAULT_DIR)/lanes_on_slvt.odb \
	  $(CHECK_OPENROAD) tests/faults/lanes_on_slvt.tcl
	@if DATABASE=$(SLVT_FAULT_DIR)/lanes_on_slvt.odb $(CHECK_OPENROAD) scripts/check_slvt.tcl \
	    > $(SLVT_FAULT_DIR)/check.log 2>&1; then \
	  cat $(SLVT_FAULT_DIR)/check.log; echo "check-slvt-fault: the check passed lanes on SLVT"; exit 1; fi
	@grep -e 'lanes ' -e 'above the limit' $(SLVT_FAULT_DIR)/check.log
	@grep -q 'SLVT share .* is above the limit of ' $(SLVT_FAULT_DIR)/check.log \
	  || { echo "check-slvt-fault: failed, but not on the share, see $(SLVT_FAULT_DIR)/check.log"; exit 1; }
	@echo "check-slvt-fault: lanes on SLVT rejected as expected"

# test_mode paths timed with constraints read at another period
# The check judges the top at CHECK_PERIOD_PS, so the target passes only
# when it stops on the clk period.
TEST_MODE_FAULT_DIR = $(CHECKS_DIR)/fault_test_mode_period

check-test-mode-period-fault: $(LIB_STAMP)
	@mkdir -p $(TEST_MODE_FAULT_DIR)
	@if DATABASE=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef REPORTS=$(TEST_MODE_FAULT_DIR) \
	    CLK_PERIOD_PS=$(TEST_MODE_FAULT_PERIOD_PS) \
	    $(CHECK_OPENROAD) scripts/check_test_mode.tcl > $(TEST_MODE_FAULT_DIR)/check.log 2>&1; then \
	  cat $(TEST_MODE_FAULT_DIR)/check.log; \
	  echo "check-test-mode-period-fault: the check passed a $(TEST_MODE_FAULT_PERIOD_PS) ps clk"; exit 1; fi
	@grep FAIL $(TEST_MODE_FAULT_DIR)/check.log
	@grep -q '^check_test_mode: FAIL clk has a period of $(TEST_MODE_FAULT_PERIOD_PS)' $(TEST_MODE_FAULT_DIR)/check.log \
	  || { echo "check-test-mode-period-fault: failed, but not on the period, see $(TEST_MODE_FAULT_DIR)/check.log"; exit 1; }
	@echo "check-test-mode-period-fault: $(TEST_MODE_FAULT_PERIOD_PS) ps clk rejected as expected"

# IR report tables and maps from a sign-off run
# The drop limit comes from the limits file of the released grade's
# configuration, and its run is the default.
IR_RUN ?= $(SIGNOFF_OUT)/$(RELEASE_NAME)
IR_CONFIG ?= $(RELEASE_CONFIG)
IR_BEFORE ?=
IR_NAME ?= final

ir-report:
	@mkdir -p $(CHECKS_DIR)/ir
	python3 scripts/ir_report.py $(IR_RUN) $(IR_BEFORE) --config $(IR_CONFIG) --name $(IR_NAME) \
	  --maps $(CHECKS_DIR)/ir --out $(CHECKS_DIR)/ir/$(IR_NAME).rst

# truncated voltage file
# The target passes only when the report stops on the cut line.
check-ir-report-fault:
	@mkdir -p $(CHECKS_DIR)/fault_ir
	@if python3 scripts/ir_report.py tests/faults/ir_truncated_csv --config $(IR_CONFIG) --maps $(CHECKS_DIR)/fault_ir \
	    > $(CHECKS_DIR)/fault_ir/report.log 2>&1; then \
	  cat $(CHECKS_DIR)/fault_ir/report.log; echo "check-ir-report-fault: the report passed a truncated voltage file"; exit 1; fi
	@grep FAIL $(CHECKS_DIR)/fault_ir/report.log
	@grep -q 'FAIL: .*VDD.voltage.csv:5: unparsed line' $(CHECKS_DIR)/fault_ir/report.log \
	  || { echo "check-ir-report-fault: failed, but not on the cut line, see $(CHECKS_DIR)/fault_ir/report.log"; exit 1; }
	@echo "check-ir-report-fault: rejected as expected"

# limits file without the drop limit
# The target passes only when the report stops on the missing ir_drop_pct,
# before it reads the run.
.PHONY: check-ir-limit-fault

check-ir-limit-fault:
	@mkdir -p $(CHECKS_DIR)/fault_ir_limit
	@if python3 scripts/ir_report.py tests/faults/ir_truncated_csv --config tests/faults/ir_limit_missing.toml \
	    --maps $(CHECKS_DIR)/fault_ir_limit > $(CHECKS_DIR)/fault_ir_limit/report.log 2>&1; then \
	  cat $(CHECKS_DIR)/fault_ir_limit/report.log; echo "check-ir-limit-fault: the report ran without a drop limit"; exit 1; fi
	@grep FAIL $(CHECKS_DIR)/fault_ir_limit/report.log
	@grep -q 'FAIL: tests/faults/ir_limit_missing.limits.toml has no ir_drop_pct' $(CHECKS_DIR)/fault_ir_limit/report.log \
	  || { echo "check-ir-limit-fault: failed, but not on ir_drop_pct, see $(CHECKS_DIR)/fault_ir_limit/report.log"; exit 1; }
	@echo "check-ir-limit-fault: rejected as expected"

# slot macro reads in the power-virus window, at the judged grade's period
check-virus-reads:
	DESIGN=$(CHECK_DESIGN) PERIOD_NS=$(VIRUS_PERIOD_NS) THREADS=$(THREADS) WORK=$(CHECKS_DIR)/virus_reads_design \
	  tb/check_virus_reads.sh design

check-virus-reads-fault:
	DESIGN=$(CHECK_DESIGN) PERIOD_NS=$(VIRUS_PERIOD_NS) THREADS=$(THREADS) WORK=$(CHECKS_DIR)/virus_reads_fault \
	  tb/check_virus_reads.sh fault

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

# the reference model's self-test at each slot count
MODEL_SLOT_COUNTS := 3 4

.PHONY: model-selftest model-selftest-fault
model-selftest:
	@for slots in $(MODEL_SLOT_COUNTS); do \
	  echo "model-selftest: model/sbd_model.py selftest $$slots"; \
	  python3 model/sbd_model.py selftest $$slots || exit 1; \
	done

# a model copy that gives every block three slots in ID
# The target passes only when the four-slot self-test fails on the ID check.
MODEL_FAULT_DIR = $(CHECKS_DIR)/model_fault

model-selftest-fault:
	@rm -rf $(MODEL_FAULT_DIR) && mkdir -p $(MODEL_FAULT_DIR)
	sed 's/return (ID_BLOCK << 16) | slots/return (ID_BLOCK << 16) | 3/' model/sbd_model.py > $(MODEL_FAULT_DIR)/sbd_model.py
	@if cmp -s model/sbd_model.py $(MODEL_FAULT_DIR)/sbd_model.py; then \
	  echo "model-selftest-fault: nothing was planted"; exit 1; fi
	@if python3 $(MODEL_FAULT_DIR)/sbd_model.py selftest 4 > $(MODEL_FAULT_DIR)/selftest.log 2>&1; then \
	  cat $(MODEL_FAULT_DIR)/selftest.log; echo "model-selftest-fault: the self-test passed a three-slot ID"; exit 1; fi
	@grep "ID\|FAIL" $(MODEL_FAULT_DIR)/selftest.log
	@grep -q "^selftest: ID check gives 0x5BD00003" $(MODEL_FAULT_DIR)/selftest.log \
	  || { echo "model-selftest-fault: failed, but not on the ID check, see $(MODEL_FAULT_DIR)/selftest.log"; exit 1; }
	@echo "model-selftest-fault: three-slot ID in a four-slot model rejected as expected"
