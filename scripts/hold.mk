# Hold buffer report

# repair stages and routed layout, and the report folder
HOLD_BUILD ?= $(BUILD)
HOLD_FINAL_BUILD ?= $(HOLD_BUILD)
HOLD_DIR ?= $(CHECKS_DIR)/hold
HOLD_SCRIPT := scripts/hold_buffer_report.tcl
HOLD_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: hold-report hold-report-fault hold-limit-fault

# classify the hold buffers and compare each repair stage with the routed database
# Each stage is timed at FF as the flow timed it after its hold repair:
# placement wires after the tree, global routes after global routing. The
# shift mode run gives its worst slack to the report.
hold-report:
	@mkdir -p $(HOLD_DIR)
	DATABASE=$(HOLD_BUILD)/6_1_cts.odb ESTIMATE=placement SLACKS=$(HOLD_DIR)/cts_slacks.txt \
	  $(HOLD_OPENROAD) -log $(HOLD_DIR)/cts.log $(HOLD_SCRIPT)
	DATABASE=$(HOLD_BUILD)/6_2_grt.odb ESTIMATE=global_routing SLACKS=$(HOLD_DIR)/grt_slacks.txt \
	  $(HOLD_OPENROAD) -log $(HOLD_DIR)/grt.log $(HOLD_SCRIPT)
	DATABASE=$(HOLD_FINAL_BUILD)/6_final.odb SPEF=$(HOLD_FINAL_BUILD)/6_final.spef MODE=shift \
	  SLACKS=$(HOLD_DIR)/shift_slacks.txt \
	  $(HOLD_OPENROAD) -log $(HOLD_DIR)/shift.log $(HOLD_SCRIPT)
	DATABASE=$(HOLD_FINAL_BUILD)/6_final.odb SPEF=$(HOLD_FINAL_BUILD)/6_final.spef MODE=func \
	  SLACKS=$(HOLD_DIR)/func_slacks.txt SHIFT=$(HOLD_DIR)/shift_slacks.txt \
	  STAGES="cts $(HOLD_DIR)/cts_slacks.txt grt $(HOLD_DIR)/grt_slacks.txt" \
	  REPORT=$(HOLD_DIR)/hold_buffers.rst \
	  $(HOLD_OPENROAD) -log $(HOLD_DIR)/func.log $(HOLD_SCRIPT)

# a placed database has no hold buffers, so the report must stop on it
hold-report-fault:
	@mkdir -p $(HOLD_DIR)/fault
	@if DATABASE=$(HOLD_BUILD)/5_place.odb REPORT=$(HOLD_DIR)/fault/hold_buffers.rst \
	    $(HOLD_OPENROAD) -log $(HOLD_DIR)/fault/no_buffers.log $(HOLD_SCRIPT); then \
	  echo "hold-report-fault: the report passed a database without hold buffers"; exit 1; \
	else echo "hold-report-fault: no hold buffers rejected as expected"; fi

# the final database held to a limit of no hold buffer
# The limit is lowered, because a database with more hold buffers than the
# limit on real paths cannot be made without a new repair run.
hold-limit-fault:
	@mkdir -p $(HOLD_DIR)/fault
	@if DATABASE=$(HOLD_BUILD)/6_final.odb SPEF=$(HOLD_BUILD)/6_final.spef HOLD_BUFFER_LIMIT=0 \
	    $(HOLD_OPENROAD) $(HOLD_SCRIPT) > $(HOLD_DIR)/fault/limit.log 2>&1; then \
	  echo "hold-limit-fault: the report passed a limit of 0 hold buffers"; exit 1; fi
	@grep FAIL $(HOLD_DIR)/fault/limit.log
	@grep -q 'FAIL .* hold buffers in .*, more than 0' $(HOLD_DIR)/fault/limit.log \
	  || { echo "hold-limit-fault: failed, but not on the count, see $(HOLD_DIR)/fault/limit.log"; exit 1; }
	@echo "hold-limit-fault: count over the limit rejected as expected"
