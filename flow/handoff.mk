# make handoff writes the frozen design, from the repaired partition and the
# repaired top (the routed top where no repair stage ran), and the kit update,
# from both levels' kit databases. make handoff-variant writes one of them.
HANDOFF_VARIANT ?= frozen
HANDOFF_PARTITION_RESULTS ?= $(PARTITION_WORK)/results/asap7/grf_partition/eco
HANDOFF_TOP_RESULTS ?= $(TOP_WORK)/results/asap7/bergamot_grf/$(TOP_FROZEN_VARIANT)
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_DIR = $(BUILD)/handoff/$(HANDOFF_VARIANT)
HANDOFF_WORK = $(BUILD)/handoff/work/$(HANDOFF_VARIANT)
HANDOFF_SOURCES = $(HANDOFF_WORK)/sources.txt

.PHONY: handoff handoff-frozen handoff-kit handoff-variant handoff-partition-views handoff-top-views

# Each view session runs in a work folder of its own, where the database and
# its parasitics are linked in, so that the result folders stay read-only.
HANDOFF_PARTITION_WORK = $(HANDOFF_WORK)/grf_partition
HANDOFF_PARTITION_VIEWS = $(HANDOFF_PARTITION_WORK)/results/asap7/grf_partition/base
HANDOFF_PARTITION_RUN = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(HANDOFF_PARTITION_WORK) NUM_CORES=$(THREADS) \
  run VIEW_STAGE=final

# one corner a session, so that the fast view keeps its own clock-to-output;
# each view's input checks are timed again with the derates. The three
# corners run side by side.
handoff-partition-view-%:
	$(HANDOFF_PARTITION_RUN) RUN_SCRIPT=flow/grf_partition/abstract.tcl RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$*
	$(HANDOFF_PARTITION_RUN) RUN_SCRIPT=flow/grf_partition/view_checks.tcl RUN_LOG_NAME_STEM=views_$*_checks VIEW_CORNER=$*

handoff-partition-views:
	test -f $(HANDOFF_PARTITION_RESULTS)/6_final.odb
	test -f $(HANDOFF_PARTITION_RESULTS)/6_final.spef
	rm -rf $(HANDOFF_PARTITION_WORK)
	mkdir -p $(HANDOFF_PARTITION_VIEWS)
	ln -s $(abspath $(HANDOFF_PARTITION_RESULTS))/6_final.odb $(abspath $(HANDOFF_PARTITION_RESULTS))/6_final.spef \
	  $(HANDOFF_PARTITION_VIEWS)/
	$(MAKE) --no-print-directory -j3 handoff-partition-view-slow handoff-partition-view-typical handoff-partition-view-fast

# The top is timed on the partition views written above. Its configuration
# names no typical corner, so the run adds one.
HANDOFF_TOP_WORK = $(HANDOFF_WORK)/bergamot_grf
HANDOFF_TOP_VIEWS = $(HANDOFF_TOP_WORK)/results/asap7/bergamot_grf/base
HANDOFF_TOP_RUN = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(HANDOFF_TOP_WORK) NUM_CORES=$(THREADS) \
  PARTITION_VIEWS=$(abspath $(HANDOFF_PARTITION_VIEWS)) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(STAGING_LIB) $$(PARTITION_VIEWS)/grf_partition_typical.lib' \
  run RUN_SCRIPT=flow/bergamot_grf/abstract.tcl

handoff-top-view-%:
	$(HANDOFF_TOP_RUN) RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$*

handoff-top-views: handoff-partition-views
	test -f $(HANDOFF_TOP_RESULTS)/6_final.odb
	test -f $(HANDOFF_TOP_RESULTS)/6_final.spef
	rm -rf $(HANDOFF_TOP_WORK)
	mkdir -p $(HANDOFF_TOP_VIEWS)
	ln -s $(abspath $(HANDOFF_TOP_RESULTS))/6_final.odb $(abspath $(HANDOFF_TOP_RESULTS))/6_final.spef \
	  $(HANDOFF_TOP_VIEWS)/
	$(MAKE) --no-print-directory -j3 handoff-top-view-slow handoff-top-view-typical handoff-top-view-fast

# copy one file into the hand-off and note its source, or the third argument
handoff_copy = cp $(1) $(HANDOFF_DIR)/$(2) && echo "$(2) $(or $(3),$(1))" >> $(HANDOFF_SOURCES)

HANDOFF_PARTITION_FROM = written from $(HANDOFF_PARTITION_RESULTS)/6_final.odb and 6_final.spef
HANDOFF_TOP_FROM = written from $(HANDOFF_TOP_RESULTS)/6_final.odb and 6_final.spef

handoff: handoff-frozen handoff-kit

handoff-frozen:
	$(MAKE) --no-print-directory handoff-variant HANDOFF_VARIANT=frozen

handoff-kit:
	$(MAKE) --no-print-directory handoff-variant HANDOFF_VARIANT=kit \
	  HANDOFF_PARTITION_RESULTS=$(PARTITION_WORK)/results/asap7/grf_partition/kit \
	  HANDOFF_TOP_RESULTS=$(TOP_WORK)/results/asap7/bergamot_grf/kit

handoff-variant: handoff-top-views
	rm -rf $(HANDOFF_DIR) $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF_DIR)/grf_partition $(HANDOFF_DIR)/bergamot_grf

	$(call handoff_copy,$(HANDOFF_PARTITION_RESULTS)/6_final.gds,grf_partition/grf_partition.gds)
	$(call handoff_copy,$(HANDOFF_PARTITION_RESULTS)/6_final.v,grf_partition/grf_partition.v)
	$(call handoff_copy,$(HANDOFF_PARTITION_RESULTS)/6_final.spef,grf_partition/grf_partition.spef)
	$(foreach view,grf_partition.lef grf_partition_slow.lib grf_partition_typical.lib grf_partition_fast.lib, \
	  $(call handoff_copy,$(HANDOFF_PARTITION_VIEWS)/$(view),grf_partition/$(view),$(HANDOFF_PARTITION_FROM)) &&) true
	$(foreach sdc,grf_partition.sdc grf_partition_func.sdc grf_partition_shift.sdc, \
	  $(call handoff_copy,$(HANDOFF_CONSTRAINTS)/$(sdc),grf_partition/$(sdc)) &&) true
	$(foreach pins,$(wildcard flow/grf_partition/pins_*.txt), \
	  $(call handoff_copy,$(pins),grf_partition/$(notdir $(pins))) &&) true

	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.gds,bergamot_grf/bergamot_grf.gds)
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.v,bergamot_grf/bergamot_grf.v)
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.spef,bergamot_grf/bergamot_grf.spef)
	$(foreach view,bergamot_grf.lef bergamot_grf_slow.lib bergamot_grf_typical.lib bergamot_grf_fast.lib, \
	  $(call handoff_copy,$(HANDOFF_TOP_VIEWS)/$(view),bergamot_grf/$(view),$(HANDOFF_TOP_FROM)) &&) true
	$(foreach sdc,bergamot_grf.sdc bergamot_grf_func.sdc bergamot_grf_shift.sdc, \
	  $(call handoff_copy,$(HANDOFF_CONSTRAINTS)/$(sdc),bergamot_grf/$(sdc)) &&) true
	$(foreach pins,$(wildcard flow/bergamot_grf/pins_*.txt), \
	  $(call handoff_copy,$(pins),bergamot_grf/$(notdir $(pins))) &&) true

	{ echo "hand-off $(HANDOFF_VARIANT), checkout $$(git describe --always --dirty 2>/dev/null || echo unknown)"; echo; \
	  printf '%-40s %11s  %s\n' file bytes source; \
	  while read file source; do \
	    printf '%-40s %11s  %s\n' "$$file" "$$(stat -c %s $(HANDOFF_DIR)/$$file)" "$$source"; \
	  done < $(HANDOFF_SOURCES); } > $(HANDOFF_DIR)/MANIFEST
	cat $(HANDOFF_DIR)/MANIFEST
