# Three-slot netlist against release 1.5.1

# The three-slot block must synthesize to release 1.5.1's netlist, cell for
# cell and name for name, while a derivative shares its units.
NETLIST_DIR ?= $(CHECKS_DIR)/netlist
NETLIST ?= build/skardu_sbd/1_synth.v
RELEASE_NETLIST_SUMMARY := tests/cases/netlist_release_1_5_1.txt

.PHONY: check-netlist check-netlist-fault netlist-reference

# synthesize again when the shared top body changes
build/skardu_sbd/1_synth.v: $(wildcard rtl/*.svh)

# cell counts and instance names against release 1.5.1
check-netlist: $(NETLIST)
	@mkdir -p $(NETLIST_DIR)
	@echo "check-netlist: summarizing $(NETLIST)"
	@python3 scripts/netlist_summary.py $(NETLIST) $(NETLIST_DIR)/summary.txt --against $(RELEASE_NETLIST_SUMMARY)

# one cell retyped and one renamed, each in its own copy of the netlist
# The target passes only when the comparison rejects both copies.
check-netlist-fault: $(NETLIST)
	@rm -rf $(NETLIST_DIR)/fault && mkdir -p $(NETLIST_DIR)/fault
	@echo "check-netlist-fault: planting a retyped and a renamed cell in copies of $(NETLIST)"
	@sed '0,/^  DFFHQNx1_ASAP7_75t_L /s//  DFFHQNx2_ASAP7_75t_L /' $(NETLIST) > $(NETLIST_DIR)/fault/retyped.v
	@sed '0,/^\(  [A-Za-z0-9_]* \)cell_0 (/s//\1cell_0_renamed (/' $(NETLIST) > $(NETLIST_DIR)/fault/renamed.v
	@for fault in retyped renamed; do \
	  if cmp -s $(NETLIST) $(NETLIST_DIR)/fault/$$fault.v; then \
	    echo "check-netlist-fault: the $$fault copy is unchanged, nothing was planted"; exit 1; fi; \
	  if python3 scripts/netlist_summary.py $(NETLIST_DIR)/fault/$$fault.v $(NETLIST_DIR)/fault/$$fault.txt \
	      --against $(RELEASE_NETLIST_SUMMARY) > $(NETLIST_DIR)/fault/$$fault.log 2>&1; then \
	    cat $(NETLIST_DIR)/fault/$$fault.log; echo "check-netlist-fault: the check passed the $$fault cell"; exit 1; fi; \
	  grep "^  \|NETLIST" $(NETLIST_DIR)/fault/$$fault.log; \
	  grep -q "^NETLIST FAIL: [1-9]" $(NETLIST_DIR)/fault/$$fault.log \
	    || { echo "check-netlist-fault: the $$fault copy failed without a difference, see $(NETLIST_DIR)/fault/$$fault.log"; exit 1; }; \
	done
	@echo "check-netlist-fault: retyped and renamed cells rejected as expected"

# regenerate the release summary from release 1.5.1's synthesized netlist
# RELEASE_NETLIST names that netlist, which is kept outside the repository.
netlist-reference:
	@test -n "$(RELEASE_NETLIST)" || { echo "netlist-reference: set RELEASE_NETLIST to release 1.5.1's 1_synth.v"; exit 1; }
	python3 scripts/netlist_summary.py $(RELEASE_NETLIST) $(RELEASE_NETLIST_SUMMARY) \
	  --source "the synthesized netlist of release 1.5.1 (build/skardu_sbd/1_synth.v)"
