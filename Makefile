# every result rebuilds from this checkout; build/ may be a link to a cache
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
export THREADS

SIGNOFF_RUN = signoff run -j $(THREADS)
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: all test ci ci-function-partition ci-function-top ci-partition ci-top clean handoff \
  signoff signoff-layout signoff-checks-frozen signoff-checks-kit
all: test

include flow/grf_partition.mk
include flow/bergamot_grf.mk
include flow/handoff.mk
include model/model.mk
include tb/bench.mk
include tests/checks.mk
include tests/timing.mk
include eco/kit.mk
include eco/eco.mk

# the continuous-integration set: function checks at both levels, coverage
# from the RTL freeze on, beside the partition's flow through placement
# (without its setup repair), the top's floorplan on the placed partition's
# views, the floorplan checks and the early checks at both levels
test ci: export PLACE_SETUP_REPAIR = 0
test ci:
	$(MAKE) --no-print-directory -j 4 ci-function-partition ci-function-top ci-partition ci-top

ci-function-partition:
	$(SIGNOFF_RUN) signoff/grf_partition.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_grf_partition

ci-function-top:
	$(SIGNOFF_RUN) signoff/bergamot_grf.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_bergamot_grf

ci-partition: partition-place
	$(MAKE) --no-print-directory check-floorplan-partition
	$(SIGNOFF_RUN) signoff/grf_partition.toml --early $(PARTITION_WORK)/results/asap7/grf_partition/base/3_place.odb \
	  --out $(BUILD)/signoff/early_grf_partition

# CI's top floorplan stands on the placed partition's views
ci-top: export PARTITION_VIEWS = $(abspath $(PARTITION_WORK))/results/asap7/grf_partition/base
ci-top: partition-abstract
	$(MAKE) --no-print-directory top-floorplan
	$(MAKE) --no-print-directory check-floorplan-top
	$(SIGNOFF_RUN) signoff/bergamot_grf.toml --early $(TOP_WORK)/results/asap7/bergamot_grf/base/2_floorplan.odb \
	  -D partition=base --out $(BUILD)/signoff/early_bergamot_grf

# every level from a clean checkout to GDS, for the frozen design and for its
# kit update, then sign-off at each level and the project's own checks on
# both. Each step runs when the layout steps it stands on have passed, side
# by side where it can: once the partition's views exist, the top's layout
# runs at SIGNOFF_TOP_THREADS while the partition's sign-off and its kit
# update run at SIGNOFF_SIDE_THREADS. A step that misses leaves "miss" in its
# status file, and the target fails at the end if any step missed or did not
# run.
SIGNOFF_TOP_THREADS ?= 8
SIGNOFF_SIDE_THREADS ?= 3
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS = $(BUILD)/signoff_status
SIGNOFF_STEPS = signoff-partition-layout signoff-top-layout signoff-partition signoff-top signoff-checks \
  signoff-partition-kit-layout signoff-top-kit-layout signoff-partition-kit signoff-top-kit signoff-kit-checks
.PHONY: $(SIGNOFF_STEPS)

# A layout step that misses stops the steps that stand on it; a sign-off run
# or a check that misses stops nothing.
signoff_layout_step = mkdir -p $(SIGNOFF_STATUS); \
  if $(1); then echo pass > $(SIGNOFF_STATUS)/$@; else echo miss > $(SIGNOFF_STATUS)/$@; exit 1; fi
signoff_judged_step = mkdir -p $(SIGNOFF_STATUS); \
  if $(1); then echo pass > $(SIGNOFF_STATUS)/$@; else echo miss > $(SIGNOFF_STATUS)/$@; fi

signoff:
	rm -rf $(SIGNOFF_STATUS)
	-$(MAKE) --no-print-directory -k -j 6 $(SIGNOFF_STEPS)
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo "not run"); \
	  echo "$$step: $$status"; [ "$$status" = pass ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "missed:$$failed"; exit 1; fi; \
	echo "every step passed"

# the frozen design
signoff-partition-layout:
	@$(call signoff_layout_step,$(MAKE) --no-print-directory partition-eco-views)

signoff-top-layout: signoff-partition-layout
	@$(call signoff_layout_step,$(MAKE) --no-print-directory top-eco THREADS=$(SIGNOFF_TOP_THREADS))

signoff-layout: signoff-top-layout

signoff-partition: signoff-partition-layout
	@$(call signoff_judged_step,signoff run -j $(SIGNOFF_SIDE_THREADS) $(SIGNOFF_FLAGS) signoff/grf_partition.toml)

# The top's run reads the partition's report.json, which a running partition
# sign-off has not written yet, so it waits for that run.
signoff-top: signoff-top-layout signoff-partition
	@$(call signoff_judged_step,signoff run -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_FLAGS) signoff/bergamot_grf.toml)

# flat timing reads both levels' sign-off runs
SIGNOFF_CHECKS = check-floorplan-partition check-floorplan-top four-state scan-shift-partition scan-shift-top \
  cell-flavour-partition cell-flavour-top port-clock-partition port-clock-top flat-timing
signoff-checks: signoff-partition signoff-top
	@$(call signoff_judged_step,$(MAKE) --no-print-directory signoff-checks-frozen)

signoff-checks-frozen:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check \
	    CLOCK_PARTITION_PARASITICS=$(BUILD)/signoff/grf_partition/parasitics \
	    CLOCK_TOP_PARASITICS=$(BUILD)/signoff/bergamot_grf/parasitics || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "missed:$$failed"; exit 1; fi

# the kit update, on the frozen databases
signoff-partition-kit-layout: signoff-partition-layout
	@$(call signoff_layout_step,$(MAKE) --no-print-directory partition-kit-views THREADS=$(SIGNOFF_SIDE_THREADS))

signoff-top-kit-layout: signoff-top-layout signoff-partition-kit-layout
	@$(call signoff_layout_step,$(MAKE) --no-print-directory top-kit-stage THREADS=$(SIGNOFF_TOP_THREADS))

signoff-partition-kit: signoff-partition-kit-layout
	@$(call signoff_judged_step,signoff run -j $(SIGNOFF_SIDE_THREADS) $(SIGNOFF_FLAGS) signoff/grf_partition_eco.toml)

signoff-top-kit: signoff-top-kit-layout signoff-partition-kit
	@$(call signoff_judged_step,signoff run -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_FLAGS) signoff/bergamot_grf_eco.toml -D frozen=eco)

# The kit update keeps the floorplan and the RTL, so its checks are the
# netlist's: banned cells, macro places, scan shift, cell flavour, clock
# arrival at port registers and flat timing, on the kit databases, their views
# and their sign-off runs' parasitics.
KIT_CHECKS = banned-cells-partition banned-cells-top macro-places-partition macro-places-top \
  scan-shift-partition scan-shift-top cell-flavour-partition cell-flavour-top port-clock-partition port-clock-top flat-timing
KIT_PARTITION_DATABASE = $(BUILD)/grf_partition/results/asap7/grf_partition/kit/6_final.odb
KIT_TOP_DATABASE = $(BUILD)/bergamot_grf/results/asap7/bergamot_grf/kit/6_final.odb
KIT_CHECK_SETTINGS = CHECK_OUT=$(BUILD)/checks/kit CHECKS_DIR=$(BUILD)/checks/kit MACRO_PLACES_OUT=$(BUILD)/checks/kit \
  BANNED_PARTITION_DESIGN=$(KIT_PARTITION_DATABASE:.odb=.v) BANNED_TOP_DESIGN=$(KIT_TOP_DATABASE:.odb=.v) \
  SCAN_PARTITION_DATABASE=$(KIT_PARTITION_DATABASE) SCAN_TOP_DATABASE=$(KIT_TOP_DATABASE) \
  FLAVOUR_PARTITION_DATABASE=$(KIT_PARTITION_DATABASE) FLAVOUR_TOP_DATABASE=$(KIT_TOP_DATABASE) \
  CLOCK_PARTITION_DATABASE=$(KIT_PARTITION_DATABASE) CLOCK_TOP_DATABASE=$(KIT_TOP_DATABASE) \
  PARTITION_VIEWS_DIR=$(BUILD)/grf_partition/results/asap7/grf_partition/kit \
  CLOCK_PARTITION_PARASITICS=$(BUILD)/signoff/grf_partition_eco/parasitics \
  CLOCK_TOP_PARASITICS=$(BUILD)/signoff/bergamot_grf_eco/parasitics \
  FLAT_PARTITION_RUN=$(BUILD)/signoff/grf_partition_eco FLAT_TOP_RUN=$(BUILD)/signoff/bergamot_grf_eco \
  TOP_FROZEN_VARIANT=eco

signoff-kit-checks: signoff-partition-kit signoff-top-kit
	@$(call signoff_judged_step,$(MAKE) --no-print-directory signoff-checks-kit)

signoff-checks-kit:
	@mkdir -p $(BUILD)/checks/kit; failed=""; \
	for check in $(KIT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(KIT_CHECK_SETTINGS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "missed:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)/*
