BUILD ?= build
CHECKS_DIR = $(BUILD)/checks

# the routed database where there is one, else the placed one
SCAN_PARTITION_RESULTS ?= $(BUILD)/grf_partition/results/asap7/grf_partition/base
SCAN_TOP_RESULTS ?= $(BUILD)/bergamot_grf/results/asap7/bergamot_grf/base
SCAN_PARTITION_ECO ?= $(BUILD)/grf_partition/results/asap7/grf_partition/eco
SCAN_TOP_ECO ?= $(BUILD)/bergamot_grf/results/asap7/bergamot_grf/eco
SCAN_PARTITION_DATABASE ?= $(firstword $(wildcard $(SCAN_PARTITION_ECO)/6_final.odb $(SCAN_PARTITION_RESULTS)/6_final.odb) $(SCAN_PARTITION_RESULTS)/3_place.odb)
SCAN_TOP_DATABASE ?= $(firstword $(wildcard $(SCAN_TOP_ECO)/6_final.odb $(SCAN_TOP_RESULTS)/6_final.odb) $(SCAN_TOP_RESULTS)/3_place.odb)

# each case with the output it leaves unknown
FOUR_STATE_CASES = write_buffer_no_reset:wb_ready issue_queue_tail_reset:issue_ready
SCAN_SHIFT_CASE = tests/cases/scan_chain_broken.tcl

.PHONY: four-state check-four-state-case scan-shift-partition scan-shift-top check-scan-shift-case

four-state:
	bash tests/four_state/run.sh $(CHECKS_DIR)/four_state

scan-shift-partition:
	bash tests/scan_shift/run.sh partition $(CHECKS_DIR)/scan_shift_partition $(SCAN_PARTITION_DATABASE)

scan-shift-top:
	bash tests/scan_shift/run.sh top $(CHECKS_DIR)/scan_shift_top $(SCAN_PARTITION_DATABASE) $(SCAN_TOP_DATABASE)

# Each case must make its check fail for the reason it was written for. A
# check that fails on the way, before it has judged the case, fails the target.
check-four-state-case:
	@mkdir -p $(CHECKS_DIR)
	@for entry in $(FOUR_STATE_CASES); do \
	  case=tests/cases/four_state_$${entry%%:*}.patch; \
	  signal=$${entry##*:}; \
	  log=$(CHECKS_DIR)/four_state_$${entry%%:*}.log; \
	  if bash tests/four_state/run.sh $(CHECKS_DIR)/four_state_$${entry%%:*} $$case > $$log 2>&1; then \
	    cat $$log; echo "CASE FAIL: the four-state check passed on $$case"; exit 1; \
	  fi; \
	  grep -E '^(unknown|FOUR-STATE)' $$log; \
	  if grep -qE "^unknown: eu[0-3]_$$signal " $$log; then \
	    echo "CASE PASS: the four-state check fails on $$case"; \
	  else \
	    echo "CASE FAIL: the four-state check did not find $$signal unknown on $$case"; exit 1; \
	  fi; \
	done

check-scan-shift-case:
	@mkdir -p $(CHECKS_DIR)
	@if bash tests/scan_shift/run.sh partition $(CHECKS_DIR)/scan_shift_case $(SCAN_PARTITION_DATABASE) "" $(SCAN_SHIFT_CASE) \
	  > $(CHECKS_DIR)/scan_shift_case.log 2>&1; then \
	  cat $(CHECKS_DIR)/scan_shift_case.log; echo "CASE FAIL: the scan shift check passed on $(SCAN_SHIFT_CASE)"; exit 1; \
	fi
	@grep -E '^(moved|chain|SCAN SHIFT)' $(CHECKS_DIR)/scan_shift_case.log
	@if grep -q '^moved ' $(CHECKS_DIR)/scan_shift_case.log && grep -qE '^SCAN SHIFT FAIL: [0-9]+ errors' $(CHECKS_DIR)/scan_shift_case.log; then \
	  echo "CASE PASS: the scan shift check fails on $(SCAN_SHIFT_CASE)"; \
	else \
	  echo "CASE FAIL: the scan shift check stopped before it judged $(SCAN_SHIFT_CASE)"; exit 1; \
	fi
