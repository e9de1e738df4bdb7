# every result rebuilds from this checkout; build/ may be a link to a cache
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
export THREADS

SIGNOFF_RUN = signoff run -j $(THREADS)
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: all test ci ci-function-partition ci-function-top ci-partition ci-top clean handoff \
  signoff signoff-layout signoff-partition signoff-top signoff-checks
all: test

include flow/grf_partition.mk
include flow/bergamot_grf.mk
include model/model.mk
include tb/bench.mk
include tests/checks.mk
include tests/timing.mk

# the continuous-integration set: function checks at both levels, coverage
# from the RTL freeze on, beside the partition's flow through placement, the
# top's floorplan on the placed partition's views, the floorplan checks and
# the early checks at both levels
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

# every level from a clean checkout to GDS, then sign-off at each level and
# the project's own checks. Each step runs even when an earlier one misses,
# and the target fails at the end if any did.
signoff:
	@failed=""; \
	for step in signoff-layout signoff-partition signoff-top signoff-checks; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "missed:$$failed"; exit 1; fi; \
	echo "every step passed"

signoff-layout:
	$(MAKE) --no-print-directory partition-eco-views
	$(MAKE) --no-print-directory top-final

signoff-partition:
	$(SIGNOFF_RUN) signoff/grf_partition.toml

signoff-top:
	$(SIGNOFF_RUN) signoff/bergamot_grf.toml

signoff-checks:
	@failed=""; \
	for check in check-floorplan-partition check-floorplan-top four-state scan-shift-partition scan-shift-top \
	  cell-flavour-partition cell-flavour-top port-clock-partition port-clock-top flat-timing; do \
	  $(MAKE) --no-print-directory $$check \
	    CLOCK_PARTITION_PARASITICS=$(BUILD)/signoff/grf_partition/parasitics \
	    CLOCK_TOP_PARASITICS=$(BUILD)/signoff/bergamot_grf/parasitics || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "missed:$$failed"; exit 1; fi

# hand-off views of the frozen design, from the repaired partition and the
# routed top. The top's own LEF and Liberty are not written yet.
HANDOFF = $(BUILD)/handoff
HANDOFF_PARTITION = $(PARTITION_WORK)/results/asap7/grf_partition/eco
HANDOFF_TOP = $(TOP_WORK)/results/asap7/bergamot_grf/base
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/grf_partition $(HANDOFF)/bergamot_grf
	cp $(HANDOFF_PARTITION)/6_final.gds $(HANDOFF)/grf_partition/grf_partition.gds
	cp $(HANDOFF_PARTITION)/6_final.v $(HANDOFF)/grf_partition/grf_partition.v
	cp $(HANDOFF_PARTITION)/6_final.spef $(HANDOFF)/grf_partition/grf_partition.spef
	cp $(HANDOFF_PARTITION)/grf_partition.lef $(HANDOFF_PARTITION)/grf_partition_slow.lib \
	  $(HANDOFF_PARTITION)/grf_partition_typical.lib $(HANDOFF_PARTITION)/grf_partition_fast.lib $(HANDOFF)/grf_partition/
	cp constraints/grf_partition.sdc constraints/grf_partition_func.sdc constraints/grf_partition_shift.sdc $(HANDOFF)/grf_partition/
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/bergamot_grf/bergamot_grf.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/bergamot_grf/bergamot_grf.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/bergamot_grf/bergamot_grf.spef
	cp constraints/bergamot_grf.sdc constraints/bergamot_grf_func.sdc constraints/bergamot_grf_shift.sdc $(HANDOFF)/bergamot_grf/
	cp flow/grf_partition/pins_west.txt flow/grf_partition/pins_east.txt $(HANDOFF)/grf_partition/
	cp flow/bergamot_grf/pins_west.txt flow/bergamot_grf/pins_east.txt flow/bergamot_grf/pins_south.txt $(HANDOFF)/bergamot_grf/

clean:
	rm -rf $(BUILD)/*
