# Pin map against release 1.0

PINS_DIR ?= build/checks/pins
PINS_REFERENCE := constraints/pins_release_1_0.csv
PINS_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
PINS_DATABASE = $(or $(DATABASE),$(BUILD)/6_final.odb)

.PHONY: check-pins check-pins-fault pins-reference

# pin table of a database against the release table
check-pins:
	@mkdir -p $(PINS_DIR)
	DATABASE=$(PINS_DATABASE) TABLE=$(PINS_DIR)/pins.csv REFERENCE=$(PINS_REFERENCE) \
	  $(PINS_OPENROAD) scripts/pin_table.tcl

# one pin moved in a copy of the database
# The target passes only when the check fails and names the moved pin.
check-pins-fault:
	@rm -rf $(PINS_DIR)/fault && mkdir -p $(PINS_DIR)/fault
	DATABASE=$(PINS_DATABASE) OUTPUT=$(PINS_DIR)/fault/pin_moved.odb \
	  $(PINS_OPENROAD) tests/faults/pin_moved.tcl
	@if DATABASE=$(PINS_DIR)/fault/pin_moved.odb TABLE=$(PINS_DIR)/fault/pins.csv REFERENCE=$(PINS_REFERENCE) \
	    $(PINS_OPENROAD) scripts/pin_table.tcl > $(PINS_DIR)/fault/check.log 2>&1; then \
	  cat $(PINS_DIR)/fault/check.log; echo "check-pins-fault: the check passed a moved pin"; exit 1; fi
	@grep -e 'FAIL' $(PINS_DIR)/fault/check.log
	@grep -q 'FAIL pin rf_valid moved: y0_um' $(PINS_DIR)/fault/check.log \
	  || { echo "check-pins-fault: rejected, but not for the moved rf_valid, see $(PINS_DIR)/fault/check.log"; exit 1; }
	@echo "check-pins-fault: moved rf_valid rejected as expected"

# regenerate the release table from release 1.0's final database
# RELEASE_DATABASE names that database, which is kept outside the repository.
pins-reference:
	@test -n "$(RELEASE_DATABASE)" || { echo "pins-reference: set RELEASE_DATABASE to release 1.0's 6_final.odb"; exit 1; }
	DATABASE=$(RELEASE_DATABASE) TABLE=$(PINS_REFERENCE) \
	  SOURCE="the final database of release 1.0 (commit 5c40d62)" \
	  $(PINS_OPENROAD) scripts/pin_table.tcl
