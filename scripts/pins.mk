# Pin maps against each block's table

# The three-slot block is held to release 1.0's pins and a derivative to the
# table that its settings name.
PINS_DIR ?= $(CHECKS_DIR)/pins
RELEASE_PINS := constraints/pins_release_1_0.csv
PINS_REFERENCE := $(or $(PIN_TABLE),$(RELEASE_PINS))
PINS_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
PINS_DATABASE = $(or $(DATABASE),$(BUILD)/6_final.odb)

.PHONY: check-pins check-pins-fault pins-reference pins-table

# pin table of a database against the block's table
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
	DATABASE=$(RELEASE_DATABASE) TABLE=$(RELEASE_PINS) \
	  SOURCE="the final database of release 1.0 (commit 5c40d62)" \
	  $(PINS_OPENROAD) scripts/pin_table.tcl

# write a derivative's table from its power grid database
# Signal pins are placed with the floorplan and the supply pins with the grid,
# and no later stage moves either. The three-slot table is never rewritten here.
pins-table:
	@test "$(PINS_REFERENCE)" != "$(RELEASE_PINS)" \
	  || { echo "pins-table: $(TOP) is held to $(RELEASE_PINS), which only pins-reference writes"; exit 1; }
	DATABASE=$(or $(DATABASE),$(BUILD)/3_pdn.odb) TABLE=$(PINS_REFERENCE) \
	  SOURCE="the power grid database of $(TOP) at $(CORE_ROWS) rows" \
	  $(PINS_OPENROAD) scripts/pin_table.tcl
