# The kit update runs on the frozen databases and writes variant kit at each
# level. Every step of the flow in that variant reads the raised layer values
# and extraction rules, the final report included.
KIT_FLOW_SETTINGS = FLOW_VARIANT=kit RCX_RULES=$(abspath $(KIT_RULES)) \
  LAYER_PARASITICS_FILE=$(abspath $(KIT_ESTIMATES)) KIT_BANNED_LIST=$(abspath $(BANNED_LIST)) \
  KIT_FROZEN_DB=6_0_frozen.odb KIT_FROZEN_SDC=6_0_frozen.sdc
KIT_SCRIPTS = flow/kit_eco.tcl flow/route_repair.tcl flow/route_procs.tcl $(BANNED_LIST)

.PHONY: partition-kit partition-kit-stage partition-kit-views top-kit top-kit-stage \
  macro-places-partition macro-places-top check-macro-places-case

# partition
# The partition's own estimate (flow/grf_partition/wire_rc.tcl) reads the
# raised layer values and adds its correlation raise to them.
PARTITION_KIT_SETTINGS = $(KIT_FLOW_SETTINGS) KIT_LAYER_VALUES=$(abspath $(KIT_ESTIMATES)) \
  LAYER_PARASITICS_FILE=$(abspath flow/grf_partition/wire_rc.tcl)

PARTITION_FROZEN = $(PARTITION_WORK)/results/asap7/grf_partition/eco
PARTITION_KIT = $(PARTITION_WORK)/results/asap7/grf_partition/kit
PARTITION_KIT_STAMP = $(PARTITION_KIT)/kit.$(shell cat flow/grf_partition/kit_eco.tcl $(KIT_SCRIPTS) | sha1sum | cut -c1-16)

$(PARTITION_KIT_STAMP): $(PARTITION_FROZEN)/6_final.odb $(KIT_RULES) $(KIT_ESTIMATES)
	rm -rf $(PARTITION_KIT)
	mkdir -p $(PARTITION_KIT)
	cp $(PARTITION_FROZEN)/6_final.odb $(PARTITION_KIT)/6_0_frozen.odb
	cp $(PARTITION_FROZEN)/6_final.sdc $(PARTITION_KIT)/6_0_frozen.sdc
	$(PARTITION_ORFS) $(PARTITION_KIT_SETTINGS) run RUN_SCRIPT=flow/grf_partition/kit_eco.tcl RUN_LOG_NAME_STEM=6_0_kit
	cp $(PARTITION_KIT)/6_1_fill.sdc $(PARTITION_KIT)/6_final.sdc
	$(PARTITION_ORFS) $(PARTITION_KIT_SETTINGS) do-6_report do-gds
	touch $@

partition-kit: partition-eco
	$(MAKE) --no-print-directory partition-kit-stage

# the stage alone, on the frozen database that is on disk. With
# KIT_ECO_LAST_STEP=swap it stops after the swap and writes no stamp, as a
# trial that may also start from a placed database.
partition-kit-stage: $(PARTITION_KIT_STAMP)

# one corner a session, as for the frozen views
$(eval $(call partition_view_corners,partition-kit-views-corner,$$(PARTITION_KIT_SETTINGS),views))
partition-kit-views: partition-kit
	$(call partition_view_sessions,partition-kit-views-corner)

# top
# The frozen top is the output of its repair stage where that ran, else the
# routed base. Its partitions are timed and merged from the partition's kit
# views.
TOP_FROZEN_VARIANT ?= $(if $(wildcard $(TOP_WORK)/results/asap7/bergamot_grf/eco/6_final.odb),eco,base)
TOP_FROZEN = $(TOP_WORK)/results/asap7/bergamot_grf/$(TOP_FROZEN_VARIANT)
TOP_KIT = $(TOP_WORK)/results/asap7/bergamot_grf/kit
TOP_KIT_VIEWS ?= $(abspath $(PARTITION_KIT))
TOP_KIT_STAMP = $(TOP_KIT)/kit.$(shell cat flow/bergamot_grf/kit_eco.tcl $(KIT_SCRIPTS) | sha1sum | cut -c1-16)
TOP_KIT_ENDPOINT_STAMP = $(TOP_KIT)/endpoints.$(shell cat $(TOP_ENDPOINT_SCRIPTS) flow/route_procs.tcl | sha1sum | cut -c1-16)

$(TOP_KIT_STAMP): $(TOP_FROZEN)/6_final.odb $(KIT_RULES) $(KIT_ESTIMATES)
	rm -rf $(TOP_KIT)
	mkdir -p $(TOP_KIT)
	cp $(TOP_FROZEN)/6_final.odb $(TOP_KIT)/6_0_frozen.odb
	cp $(TOP_FROZEN)/6_final.sdc $(TOP_KIT)/6_0_frozen.sdc
	$(TOP_FLOW) $(KIT_FLOW_SETTINGS) PARTITION_VIEWS=$(TOP_KIT_VIEWS) \
	  run RUN_SCRIPT=flow/bergamot_grf/kit_eco.tcl RUN_LOG_NAME_STEM=6_0_kit
	cp $(TOP_KIT)/6_1_fill.odb $(TOP_KIT)/6_1_kit_repaired.odb
	cp $(TOP_KIT)/6_1_fill.sdc $(TOP_KIT)/6_1_kit_repaired.sdc
	touch $@

# After the stage, the endpoint repair works setup endpoints under 5 ps and
# hold endpoints under -3 ps in the stage's two-corner reading, which reads
# hold on the EU inputs about 5 ps under sign-off's and setup on output
# paths a few ps over it. A failing setup path loses the buffers that stand
# more than 40 um off its way, in place of repeaters, and a hold endpoint
# whose setup cannot pay for a delay cell may swap flavours while its setup
# stays at 0 ps or more. Its stamp follows its own scripts, so a change to
# them does not run the kit stage again.
$(TOP_KIT_ENDPOINT_STAMP): $(TOP_KIT_STAMP)
	rm -f $(TOP_KIT)/endpoints.*
	$(TOP_FLOW) $(KIT_FLOW_SETTINGS) PARTITION_VIEWS=$(TOP_KIT_VIEWS) ENDPOINT_INPUT=6_1_kit_repaired \
	  ENDPOINT_SETUP_TARGET=5 ENDPOINT_HOLD_TARGET=-3 ENDPOINT_DETOUR=40 ENDPOINT_SWAP_FLOOR=0 \
	  run RUN_SCRIPT=flow/bergamot_grf/endpoints.tcl RUN_LOG_NAME_STEM=6_0_endpoints
	@$(call endpoint_log_checks,$(TOP_WORK)/logs/asap7/bergamot_grf/kit/6_0_endpoints.log)
	cp $(TOP_KIT)/6_1_fill.sdc $(TOP_KIT)/6_final.sdc
	$(TOP_FLOW) $(KIT_FLOW_SETTINGS) PARTITION_VIEWS=$(TOP_KIT_VIEWS) do-6_report do-gds
	touch $@

top-kit: partition-kit-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-kit-stage

top-kit-stage: $(TOP_KIT_ENDPOINT_STAMP)

# macro places
# Sign-off's [frozen] table cannot name the macros, so this compares them
# between the frozen and the kit databases.
MACRO_PLACES_OUT = $(BUILD)/checks
MACRO_PLACES_CASE = tests/cases/macro_places_moved.tcl
macro_places = FROZEN_DATABASE=$(1) KIT_DATABASE=$(2) $(CHECK_OPENROAD) tests/macro_places.tcl 2>&1 | tee $(3)

macro-places-partition:
	mkdir -p $(MACRO_PLACES_OUT)
	$(call macro_places,$(PARTITION_FROZEN)/6_final.odb,$(PARTITION_KIT)/6_final.odb,$(MACRO_PLACES_OUT)/macro_places_partition.log)
	$(call check_close_log,$(MACRO_PLACES_OUT)/macro_places_partition.log)
	$(call check_passed,$(MACRO_PLACES_OUT)/macro_places_partition.log)

macro-places-top:
	mkdir -p $(MACRO_PLACES_OUT)
	$(call macro_places,$(TOP_FROZEN)/6_final.odb,$(TOP_KIT)/6_final.odb,$(MACRO_PLACES_OUT)/macro_places_top.log)
	$(call check_close_log,$(MACRO_PLACES_OUT)/macro_places_top.log)
	$(call check_passed,$(MACRO_PLACES_OUT)/macro_places_top.log)

# One macro of a scratch copy of the frozen partition is moved by one site.
check-macro-places-case:
	mkdir -p $(MACRO_PLACES_OUT)/cases
	CASE_DATABASE=$(PARTITION_FROZEN)/6_final.odb CASE_OUTPUT=$(MACRO_PLACES_OUT)/cases/macro_moved.odb \
	  $(CHECK_OPENROAD) $(MACRO_PLACES_CASE)
	$(call macro_places,$(PARTITION_FROZEN)/6_final.odb,$(MACRO_PLACES_OUT)/cases/macro_moved.odb,$(MACRO_PLACES_OUT)/cases/macro_moved.log)
	$(call check_expect_fail,$(MACRO_PLACES_OUT)/cases/macro_moved.log,macros)
