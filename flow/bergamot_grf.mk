FLOW_HOME ?= /opt/orfs/flow
TOP_CONFIG ?= flow/bergamot_grf/config.mk
TOP_WORK = $(BUILD)/bergamot_grf

# The platform sets DONT_USE_CELLS after the design's config, so only the
# command line can add DFFHQx4, which has no scan twin, and the SLVT flops and
# latches, which keep sequential cells LVT.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *DFF*_SL *DHL*_SL *DLL*_SL
TOP_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-timing top-picture top-pins check-floorplan-top \
  top-cts top-grt top-route top-final top-sources top-ir

# ORFS tracks neither the hook scripts nor the pin files. Each stamp is named
# by a hash of their content, so a change clears the stages that read them.
TOP_HOOKS = $(addprefix flow/bergamot_grf/, config.mk read_constraints.tcl \
  floorplan.tcl pins.tcl spine_pins.tcl pins_west.txt pins_east.txt pins_south.txt pins_spine.txt pins_spine_head.txt \
  scan_swap.tcl pdn.tcl scan_stitch.tcl place_setup.tcl place_repair.tcl)
TOP_LATE_HOOKS = $(addprefix flow/bergamot_grf/, config_route.mk clock_prepare.tcl clock_repair.tcl \
  read_constraints_tree.tcl final_setup.tcl global_route_setup.tcl) flow/clock_branches.tcl
TOP_STAMP = $(TOP_WORK)/hooks.$(shell cat $(TOP_HOOKS) | sha1sum | cut -c1-16)
TOP_LATE_STAMP = $(TOP_WORK)/late_hooks.$(shell cat $(TOP_LATE_HOOKS) | sha1sum | cut -c1-16)

$(TOP_STAMP):
	$(TOP_FLOW) clean_floorplan clean_place clean_cts clean_route clean_finish
	mkdir -p $(TOP_WORK)
	rm -f $(TOP_WORK)/hooks.*
	touch $@

$(TOP_LATE_STAMP):
	$(TOP_FLOW) clean_cts clean_route clean_finish
	mkdir -p $(TOP_WORK)
	rm -f $(TOP_WORK)/late_hooks.*
	touch $@

top-synth:
	$(TOP_FLOW) synth

top-floorplan: $(TOP_STAMP)
	$(TOP_FLOW) floorplan

top-place: $(TOP_STAMP)
	$(TOP_FLOW) place

top-cts: $(TOP_STAMP) $(TOP_LATE_STAMP)
	$(TOP_FLOW) cts

top-grt: $(TOP_STAMP) $(TOP_LATE_STAMP)
	$(TOP_FLOW) grt

top-route: $(TOP_STAMP) $(TOP_LATE_STAMP)
	$(TOP_FLOW) route

top-final: $(TOP_STAMP) $(TOP_LATE_STAMP)
	$(TOP_FLOW) finish

# one mode a session, at the slow corner alone
top-timing: top-place
	$(TOP_FLOW) run RUN_SCRIPT=flow/bergamot_grf/timing.tcl RUN_LOG_NAME_STEM=3_timing_func TOP_TIMING_MODE=func
	$(TOP_FLOW) run RUN_SCRIPT=flow/bergamot_grf/timing.tcl RUN_LOG_NAME_STEM=3_timing_shift TOP_TIMING_MODE=shift

top-picture:
	$(TOP_FLOW) run RUN_SCRIPT=flow/bergamot_grf/picture.tcl RUN_LOG_NAME_STEM=2_picture TOP_PICTURE_STAGE=2_floorplan
	$(TOP_FLOW) run RUN_SCRIPT=flow/bergamot_grf/picture.tcl RUN_LOG_NAME_STEM=3_picture TOP_PICTURE_STAGE=3_place
	$(TOP_FLOW) run RUN_SCRIPT=flow/bergamot_grf/picture.tcl RUN_LOG_NAME_STEM=6_picture TOP_PICTURE_STAGE=6_final

top-pins:
	tclsh flow/bergamot_grf/pin_order.tcl

# bump feed points for sign-off's IR analysis, from the top's supply grid
TOP_SOURCES ?= $(abspath signoff/bergamot_grf_sources.toml)
top-sources: top-floorplan
	$(TOP_FLOW) run RUN_SCRIPT=flow/bergamot_grf/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources \
	  TOP_SOURCES=$(TOP_SOURCES)

# static drop on the grid of a stage, fed at the bump points; the voltage of
# every supply pin goes to the reports folder
TOP_IR_STAGE ?= 2_floorplan
top-ir: top-floorplan
	$(TOP_FLOW) run RUN_SCRIPT=flow/bergamot_grf/ir_drop.tcl RUN_LOG_NAME_STEM=ir_drop_$(TOP_IR_STAGE) \
	  TOP_IR_STAGE=$(TOP_IR_STAGE) TOP_SOURCES=$(TOP_SOURCES)

check-floorplan-top:
	$(TOP_FLOW) run RUN_SCRIPT=tests/check_floorplan_top.tcl RUN_LOG_NAME_STEM=check_floorplan_top

# The check must fail on a floorplan with one spine-head scan port moved south.
TOP_PIN_CASE_OUT = $(abspath $(TOP_WORK))/cases/scan_port_south
.PHONY: check-floorplan-top-case
check-floorplan-top-case:
	mkdir -p $(TOP_PIN_CASE_OUT)
	CASE_DATABASE=$(abspath $(TOP_WORK))/results/asap7/bergamot_grf/base/2_floorplan.odb CASE_OUTPUT=$(TOP_PIN_CASE_OUT) \
	  openroad -exit -no_init -no_splash tests/cases/top_scan_port_south.tcl > $(TOP_PIN_CASE_OUT)/case.log 2>&1
	@if $(TOP_FLOW) run RUN_SCRIPT=tests/check_floorplan_top.tcl RUN_LOG_NAME_STEM=check_floorplan_top_case \
	  RESULTS_DIR=$(TOP_PIN_CASE_OUT) > $(TOP_PIN_CASE_OUT)/check.log 2>&1; then \
	  cat $(TOP_PIN_CASE_OUT)/check.log; echo "CASE FAIL: the floorplan check passed on tests/cases/top_scan_port_south.tcl"; exit 1; \
	fi
	@grep -E '^(moved|FAIL)' $(TOP_PIN_CASE_OUT)/case.log $(TOP_PIN_CASE_OUT)/check.log
	@if grep -q '^FAIL pin_sides: .*misplaced: {scan_in\[4\]}$$' $(TOP_PIN_CASE_OUT)/check.log; then \
	  echo "CASE PASS: the floorplan check fails on tests/cases/top_scan_port_south.tcl"; \
	else \
	  echo "CASE FAIL: the floorplan check did not fail pin_sides on scan_in[4]"; exit 1; \
	fi

# The repair stage on the routed database, then the endpoint repair, and the
# final report and GDS of the repaired copy (variant eco), as for the
# partition. The stage repeats,
# up to three rounds, while its own report after the new routes misses setup
# or hold or leaves a port register more than 45 ps from the mean, at the slow
# corner or at either of the slow and fast corners' own means: t31's
# first round met hold in its estimate before routing and read -25.7 ps after
# it, on scan paths in the send-return unit that the new routes had changed.
TOP_BASE = $(TOP_WORK)/results/asap7/bergamot_grf/base
TOP_ECO = $(TOP_WORK)/results/asap7/bergamot_grf/eco
TOP_ECO_STAMP = $(TOP_ECO)/eco.$(shell cat flow/bergamot_grf/eco.tcl flow/route_repair.tcl flow/route_procs.tcl flow/clock_branches.tcl flow/vt_swap.tcl | sha1sum | cut -c1-16)

.PHONY: top-eco
$(TOP_ECO_STAMP): $(TOP_BASE)/6_1_fill.odb
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)
	cp $(TOP_BASE)/6_1_fill.odb $(TOP_BASE)/6_1_fill.sdc $(TOP_ECO)/
	cp $(TOP_WORK)/reports/asap7/bergamot_grf/base/5_route_drc.rpt $(TOP_ECO)/
	for round in 1 2 3; do \
	  log=$(TOP_WORK)/logs/asap7/bergamot_grf/eco/6_0_eco_$$round.log; \
	  $(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=flow/bergamot_grf/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$$round || exit 1; \
	  cp $(TOP_WORK)/reports/asap7/bergamot_grf/eco/6_0_eco_drc.rpt $(TOP_ECO)/5_route_drc.rpt; \
	  grep -q 'FLW-0588\] repaired: port-register clock from' $$log || { echo "no port-register report in $$log"; exit 1; }; \
	  grep -q 'FLW-0550\] repaired: setup WNS' $$log || { echo "no repaired timing report in $$log"; exit 1; }; \
	  grep -q 'FLW-0983\] repaired at each corner: port-register clock from' $$log || { echo "no port-register report at each corner in $$log"; exit 1; }; \
	  if grep -E 'FLW-0550\] repaired:|FLW-0588\] repaired:|FLW-0983\] repaired' $$log | awk '\
	      /FLW-0550/ { for (i = 1; i <= NF; i++) { if ($$(i + 1) == "WNS" && $$i == "setup") s = $$(i + 2) + 0; if ($$(i + 1) == "WNS" && $$i == "hold") h = $$(i + 2) + 0 } } \
	      /FLW-0588/ { for (i = 1; i <= NF; i++) if ($$i == "from") { e = $$(i + 1); l = $$(i + 3) } } \
	      /FLW-0983/ { for (i = 1; i <= NF; i++) if ($$i == "from") { ce = $$(i + 1); cl = $$(i + 3) } } \
	      END { exit !(s >= 0 && h >= 0 && e >= -45 && l <= 45 && ce >= -45 && cl <= 45) }'; then break; fi; \
	done
	cp $(TOP_ECO)/6_1_fill.odb $(TOP_ECO)/6_1_rounds.odb
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_1_rounds.sdc
	touch $@

# The endpoint repair (flow/bergamot_grf/endpoints.tcl) works the endpoints
# that the rounds leave under 0 ps of setup or hold in their two-corner
# reading, on the rounds' database, which it leaves as it is. That reading
# counts the port budgets from one register for both corners and reads hold
# on the EU inputs about 5 ps under sign-off's; hold is still worked up to 0
# here, since the kit update then takes hold margin of its own. The stage's
# stamp follows its own scripts, so a change to them does not run the
# rounds again.
TOP_ENDPOINT_SCRIPTS = flow/bergamot_grf/endpoints.tcl flow/bergamot_grf/endpoint_procs.tcl
TOP_ENDPOINT_STAMP = $(TOP_ECO)/endpoints.$(shell cat $(TOP_ENDPOINT_SCRIPTS) flow/route_procs.tcl | sha1sum | cut -c1-16)
endpoint_log_checks = grep -q 'FLW-0992\]' $(1) || { echo "no endpoint repair report in $(1)"; exit 1; }; \
  grep -q 'FLW-0550\] before the endpoint repair: setup WNS' $(1) || { echo "no timing report in $(1)"; exit 1; }

$(TOP_ENDPOINT_STAMP): $(TOP_ECO_STAMP)
	rm -f $(TOP_ECO)/endpoints.*
	$(TOP_FLOW) FLOW_VARIANT=eco ENDPOINT_INPUT=6_1_rounds ENDPOINT_SETUP_TARGET=0 ENDPOINT_HOLD_TARGET=0 \
	  run RUN_SCRIPT=flow/bergamot_grf/endpoints.tcl RUN_LOG_NAME_STEM=6_0_endpoints
	@$(call endpoint_log_checks,$(TOP_WORK)/logs/asap7/bergamot_grf/eco/6_0_endpoints.log)
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

top-eco: top-final
	$(MAKE) --no-print-directory $(TOP_ENDPOINT_STAMP)
