# Digest of the released base layout

# Release 1.5 checks its base with these targets (eco/release_1_5.mk). The
# Makefile does not include them.

BASE_DIGEST ?= eco/base_release_1_4.txt
BASE_DIGEST_BLOCKS := skardu_sbd skardu_sbd4
BASE_DIGEST_RELEASE ?= run r19's build of release 1.4
BASE_DIGEST_DIR := $(CHECKS_DIR)/base_digest
BASE_DIGEST_FAULT_DIR := $(BASE_DIGEST_DIR)/fault
BASE_DIGEST_PYTHON := $(or $(PYTHON_EXE),python3)

# workers of the layer digest
# Each worker holds one flat layer, about 1 GB for the fins of skardu_sbd4,
# so the count stays at 4 whatever THREADS the flow runs with.
BASE_DIGEST_THREADS ?= 4

.PHONY: base-digest check-base-digest check-base-digest-fault

# write the digest of both blocks from a release build
# The new file replaces the committed one only when both blocks are written.
base-digest:
	@test -n "$(BASE_DIGEST_SOURCE)" || { echo "base-digest: give the release build root as BASE_DIGEST_SOURCE"; exit 1; }
	@rm -f $(BASE_DIGEST).new && mkdir -p $(dir $(BASE_DIGEST))
	@for block in $(BASE_DIGEST_BLOCKS); do \
	  echo "base-digest: $$block from $(BASE_DIGEST_SOURCE)/$$block"; \
	  THREADS=$(BASE_DIGEST_THREADS) $(BASE_DIGEST_PYTHON) scripts/base_digest.py write $(BASE_DIGEST_SOURCE)/$$block $$block \
	    --output $(BASE_DIGEST).new --source "$(BASE_DIGEST_RELEASE) ($(BASE_DIGEST_SOURCE))" \
	    || { rm -f $(BASE_DIGEST).new; exit 1; }; \
	done
	@mv $(BASE_DIGEST).new $(BASE_DIGEST)
	@echo "base-digest: wrote $(BASE_DIGEST)"

# the block's build against the digest
# The check reads the build's files as they are and never asks make to
# rebuild them, and a failing check leaves no stamp.
check-base-digest:
	@rm -f $(BASE_DIGEST_DIR)/passed && mkdir -p $(BASE_DIGEST_DIR)
	THREADS=$(BASE_DIGEST_THREADS) $(BASE_DIGEST_PYTHON) scripts/base_digest.py check $(BUILD) $(TOP) $(BASE_DIGEST)
	@touch $(BASE_DIGEST_DIR)/passed

# a wire and a cell moved in copies of the DEF and the GDS
# The target passes only when the check fails on the DEF and on exactly the
# layers that the moves change, and keeps both netlists equal.
check-base-digest-fault:
	@rm -rf $(BASE_DIGEST_FAULT_DIR) && mkdir -p $(BASE_DIGEST_FAULT_DIR)
	@for name in 1_synth.v 6_final.v 6_final.def 6_final.gds; do \
	  test -f $(BUILD)/$$name || { echo "check-base-digest-fault: $(BUILD)/$$name not found"; exit 1; }; \
	done
	cp $(BUILD)/1_synth.v $(BUILD)/6_final.v $(BASE_DIGEST_FAULT_DIR)/
	python3 tests/faults/def_wire_and_cell_moved.py $(BUILD)/6_final.def $(BASE_DIGEST_FAULT_DIR)/6_final.def
	$(BASE_DIGEST_PYTHON) tests/faults/gds_cell_and_wire_moved.py $(BUILD)/6_final.gds $(BASE_DIGEST_FAULT_DIR)/6_final.gds \
	  > $(BASE_DIGEST_FAULT_DIR)/gds_fault.log
	@cat $(BASE_DIGEST_FAULT_DIR)/gds_fault.log
	@if THREADS=$(BASE_DIGEST_THREADS) $(BASE_DIGEST_PYTHON) scripts/base_digest.py check \
	    $(BASE_DIGEST_FAULT_DIR) $(TOP) $(BASE_DIGEST) > $(BASE_DIGEST_FAULT_DIR)/check.log 2>&1; then \
	  cat $(BASE_DIGEST_FAULT_DIR)/check.log; echo "check-base-digest-fault: the check passed the changed copy"; exit 1; fi
	@grep -e 'FAIL' -e 'items differ' $(BASE_DIGEST_FAULT_DIR)/check.log
	@log=$(BASE_DIGEST_FAULT_DIR)/check.log; \
	layers=$$(sed -n 's/^gds_cell_and_wire_moved: changed layers //p' $(BASE_DIGEST_FAULT_DIR)/gds_fault.log); \
	test -n "$$layers" || { echo "check-base-digest-fault: the GDS fault names no changed layer"; exit 1; }; \
	grep -q '^base_digest: FAIL $(TOP) file 6_final.def differs' $$log \
	  || { echo "check-base-digest-fault: the check did not name the DEF, see $$log"; exit 1; }; \
	for layer in $$layers; do \
	  grep -q "^base_digest: FAIL $(TOP) layer $$layer .* differs" $$log \
	    || { echo "check-base-digest-fault: the check did not name layer $$layer, see $$log"; exit 1; }; \
	done; \
	named=$$(sed -n 's/^base_digest: FAIL $(TOP) layer \([0-9]*\/[0-9]*\) .*/\1/p' $$log | sort | tr '\n' ' '); \
	wanted=$$(echo $$layers | tr ' ' '\n' | sort | tr '\n' ' '); \
	test "$$named" = "$$wanted" \
	  || { echo "check-base-digest-fault: the check named layers $$named, the moves change $$wanted"; exit 1; }; \
	! grep -q -e '^base_digest: FAIL $(TOP) file 1_synth.v' -e '^base_digest: FAIL $(TOP) file 6_final.v' \
	    -e '^base_digest: FAIL $(TOP) top' $$log \
	  || { echo "check-base-digest-fault: the check failed an unchanged item, see $$log"; exit 1; }; \
	echo "check-base-digest-fault: moved wires and cell rejected on the DEF and layers $$layers as expected"
