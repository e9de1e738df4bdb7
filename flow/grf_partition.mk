FLOW_HOME ?= /opt/orfs/flow
PARTITION_CONFIG ?= flow/grf_partition/config.mk
PARTITION_WORK = $(BUILD)/grf_partition

# The platform sets DONT_USE_CELLS after the design's config, so only the
# command line can add DFFHQx4, which has no scan twin.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PARTITION_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(PARTITION_WORK) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(PARTITION_DONT_USE)"

# ORFS tracks neither the hook scripts nor the pin files. Each stamp is named
# by a hash of their content, so a change clears the stages that read them.
PARTITION_HOOKS = $(addprefix flow/grf_partition/, config.mk macro_place.tcl scan_swap.tcl \
  pins.tcl pins_west.txt pins_east.txt pdn.tcl wire_rc.tcl place.tcl scan_stitch.tcl place_repair.tcl place_checks.tcl)
PARTITION_LATE_HOOKS = $(addprefix flow/grf_partition/, config_route.mk clock_wire.tcl cts_repair.tcl scan_restitch.tcl read_constraints.tcl global_route_setup.tcl) \
  flow/clock_branches.tcl flow/vt_swap.tcl
PARTITION_STAMP = $(PARTITION_WORK)/hooks.$(shell cat $(PARTITION_HOOKS) | sha1sum | cut -c1-16)
PARTITION_LATE_STAMP = $(PARTITION_WORK)/late_hooks.$(shell cat $(PARTITION_LATE_HOOKS) | sha1sum | cut -c1-16)

$(PARTITION_STAMP):
	$(PARTITION_ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish
	mkdir -p $(PARTITION_WORK)
	rm -f $(PARTITION_WORK)/hooks.*
	touch $@

$(PARTITION_LATE_STAMP):
	$(PARTITION_ORFS) clean_cts clean_route clean_finish
	mkdir -p $(PARTITION_WORK)
	rm -f $(PARTITION_WORK)/late_hooks.*
	touch $@

.PHONY: partition-synth partition-floorplan partition-place partition-timing \
  partition-abstract partition-picture partition-pins check-floorplan-partition \
  partition-cts partition-grt partition-route partition-final partition-views

partition-synth:
	$(PARTITION_ORFS) synth

partition-floorplan: $(PARTITION_STAMP)
	$(PARTITION_ORFS) floorplan

partition-place: $(PARTITION_STAMP)
	$(PARTITION_ORFS) place

partition-cts: $(PARTITION_STAMP) $(PARTITION_LATE_STAMP)
	$(PARTITION_ORFS) cts

partition-grt: $(PARTITION_STAMP) $(PARTITION_LATE_STAMP)
	$(PARTITION_ORFS) grt

partition-route: $(PARTITION_STAMP) $(PARTITION_LATE_STAMP)
	$(PARTITION_ORFS) route

partition-final: $(PARTITION_STAMP) $(PARTITION_LATE_STAMP)
	$(PARTITION_ORFS) finish

# one mode a session, at the slow corner alone
partition-timing: partition-place
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/grf_partition/timing.tcl RUN_LOG_NAME_STEM=timing PARTITION_TIMING_MODE=func
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/grf_partition/timing.tcl RUN_LOG_NAME_STEM=timing_shift PARTITION_TIMING_MODE=shift

# one corner a session, so that the fast view keeps its own clock-to-output.
# The top's floorplan can start from views of the placed partition; the top's
# clock tree and sign-off need those of the routed one.
# Each view's input checks are then timed again with the SDC's derates, which
# write_timing_model leaves out (flow/grf_partition/view_checks.tcl).
PARTITION_VIEW_RUN = $(PARTITION_ORFS) run RUN_SCRIPT=flow/grf_partition/abstract.tcl
PARTITION_VIEW_CHECKS = $(PARTITION_ORFS) run RUN_SCRIPT=flow/grf_partition/view_checks.tcl
# The placed partition's views keep the check arcs as write_timing_model
# writes them, without the derates: they serve the top's floorplan in CI,
# which times nothing across the partition's inputs.
partition-abstract: partition-place
	$(PARTITION_VIEW_RUN) RUN_LOG_NAME_STEM=abstract_slow VIEW_CORNER=slow VIEW_STAGE=place
	$(PARTITION_VIEW_RUN) RUN_LOG_NAME_STEM=abstract_typical VIEW_CORNER=typical VIEW_STAGE=place
	$(PARTITION_VIEW_RUN) RUN_LOG_NAME_STEM=abstract_fast VIEW_CORNER=fast VIEW_STAGE=place

# The routed partition's views: each corner is a session of its own, then its
# input checks are timed again in another; the three corners run side by
# side. $(1) names the targets, $(2) holds the flow settings (variant), $(3)
# is the log stem.
VIEW_CORNERS = slow typical fast
define partition_view_corners
.PHONY: $(foreach corner,$(VIEW_CORNERS),$(1)-$(corner))
$(foreach corner,$(VIEW_CORNERS),$(1)-$(corner)): $(1)-%:
	$$(PARTITION_VIEW_RUN) $(2) RUN_LOG_NAME_STEM=$(3)_$$* VIEW_CORNER=$$* VIEW_STAGE=final
	$$(PARTITION_VIEW_CHECKS) $(2) RUN_LOG_NAME_STEM=$(3)_$$*_checks VIEW_CORNER=$$* VIEW_STAGE=final
endef
partition_view_sessions = $(MAKE) --no-print-directory -j3 $(foreach corner,$(VIEW_CORNERS),$(1)-$(corner))
$(eval $(call partition_view_corners,partition-views-corner,,views))

partition-views: partition-final
	$(call partition_view_sessions,partition-views-corner)

partition-picture:
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/grf_partition/picture.tcl RUN_LOG_NAME_STEM=picture_place PARTITION_PICTURE_STAGE=3_place
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/grf_partition/picture.tcl RUN_LOG_NAME_STEM=picture_final PARTITION_PICTURE_STAGE=6_final

partition-pins:
	tclsh flow/grf_partition/pin_order.tcl

check-floorplan-partition:
	$(PARTITION_ORFS) run RUN_SCRIPT=tests/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# A scripted stage on the routed database, then the final report and GDS of
# the changed copy (variant eco). The stage runs again while its own report on
# the new routes shows a setup miss, less than the 5 ps of hold that flat
# timing needs, or port registers clocked more than 43 ps from their mean
# (the kit update, which keeps the tree, added 3.8 ps on p23), up to six
# rounds: its new routes moved clock
# arrivals enough to leave write-data port registers of entry 3 short of hold
# after the first round of p22 (8 ps at sign-off) and after the second of p23
# (2 ps), and p24's fourth round met setup and hold with entry 0's write-data
# registers 66.7 ps late at SS. Each round repairs them on the last routes'
# parasitics. A round that leaves hold and the port registers' spread as
# the round before ends the loop: p25's third and fourth rounds both left
# hold at +4.5 ps on an endpoint that hold repair did not change. Only the
# first round changes the tree's arrivals (ECO_ROUND).
PARTITION_BASE = $(PARTITION_WORK)/results/asap7/grf_partition/base
PARTITION_ECO = $(PARTITION_WORK)/results/asap7/grf_partition/eco
PARTITION_ECO_STAMP = $(PARTITION_ECO)/eco.$(shell cat flow/grf_partition/eco.tcl flow/route_repair.tcl flow/route_procs.tcl flow/clock_branches.tcl flow/vt_swap.tcl | sha1sum | cut -c1-16)

.PHONY: partition-eco partition-eco-views
$(PARTITION_ECO_STAMP): $(PARTITION_BASE)/6_1_fill.odb
	rm -rf $(PARTITION_ECO)
	mkdir -p $(PARTITION_ECO)
	cp $(PARTITION_BASE)/6_1_fill.odb $(PARTITION_BASE)/6_1_fill.sdc $(PARTITION_ECO)/
	cp $(PARTITION_WORK)/reports/asap7/grf_partition/base/5_route_drc.rpt $(PARTITION_ECO)/
	for round in 1 2 3 4 5 6; do \
	  log=$(PARTITION_WORK)/logs/asap7/grf_partition/eco/6_0_eco_$$round.log; \
	  $(PARTITION_ORFS) FLOW_VARIANT=eco ECO_ROUND=$$round run RUN_SCRIPT=flow/grf_partition/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$$round || exit 1; \
	  cp $(PARTITION_WORK)/reports/asap7/grf_partition/eco/6_0_eco_drc.rpt $(PARTITION_ECO)/5_route_drc.rpt; \
	  grep -q 'FLW-0588\] repaired: port-register clock from' $$log || { echo "no port-register report in $$log"; exit 1; }; \
	  grep -q 'FLW-0550\] repaired: setup WNS' $$log || { echo "no repaired timing report in $$log"; exit 1; }; \
	  if grep -E 'FLW-0550\] repaired:|FLW-0588\] repaired:' $$log | awk '\
	      /FLW-0550/ { for (i = 1; i <= NF; i++) { if ($$(i + 1) == "WNS" && $$i == "setup") s = $$(i + 2) + 0; if ($$(i + 1) == "WNS" && $$i == "hold") h = $$(i + 2) + 0 } } \
	      /FLW-0588/ { for (i = 1; i <= NF; i++) if ($$i == "from") { e = $$(i + 1); l = $$(i + 3) } } \
	      END { exit !(s >= 0 && h >= 5 && e >= -43 && l <= 43) }'; then break; fi; \
	  figures=$$(grep -E 'FLW-0550\] repaired:|FLW-0588\] repaired:' $$log | sed -E 's/setup (WNS|TNS) [-0-9.]+ ps//g'); \
	  if [ "$$figures" = "$$last_figures" ]; then echo "round $$round left hold and the port registers as the round before; the stage stops"; break; fi; \
	  last_figures=$$figures; \
	done
	cp $(PARTITION_ECO)/6_1_fill.sdc $(PARTITION_ECO)/6_final.sdc
	$(PARTITION_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

partition-eco: partition-final
	$(MAKE) --no-print-directory $(PARTITION_ECO_STAMP)

# one corner a session, as for the base views
$(eval $(call partition_view_corners,partition-eco-views-corner,FLOW_VARIANT=eco,views))
partition-eco-views: partition-eco
	$(call partition_view_sessions,partition-eco-views-corner)

# The view's input checks must stop on a view whose hold arc on wb_data[105]
# is 5 ps off what the partition gives without derates. The case writes the
# slow view of the repaired partition in a folder of its own, moves that one
# value, and times that input alone.
VIEW_CASE_WORK = $(abspath $(PARTITION_WORK))/cases/view_checks
VIEW_CASE_RESULTS = $(VIEW_CASE_WORK)/results/asap7/grf_partition/base
VIEW_CASE_RUN = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(VIEW_CASE_WORK) NUM_CORES=1 \
  run VIEW_STAGE=final VIEW_CORNER=slow
.PHONY: check-view-checks-case
check-view-checks-case:
	test -f $(PARTITION_ECO)/6_final.odb
	rm -rf $(VIEW_CASE_WORK)
	mkdir -p $(VIEW_CASE_RESULTS)
	ln -s $(abspath $(PARTITION_ECO))/6_final.odb $(abspath $(PARTITION_ECO))/6_final.spef $(VIEW_CASE_RESULTS)/
	$(VIEW_CASE_RUN) RUN_SCRIPT=flow/grf_partition/abstract.tcl RUN_LOG_NAME_STEM=view > $(VIEW_CASE_WORK)/view.log 2>&1
	tclsh tests/cases/view_hold_moved.tcl $(VIEW_CASE_RESULTS)/grf_partition_slow.lib 'wb_data[105]' 5.0
	@if $(VIEW_CASE_RUN) RUN_SCRIPT=flow/grf_partition/view_checks.tcl RUN_LOG_NAME_STEM=view_checks \
	  'VIEW_CHECK_PORTS=wb_data[105]' > $(VIEW_CASE_WORK)/check.log 2>&1; then \
	  grep FLW $(VIEW_CASE_WORK)/check.log; echo "CASE FAIL: the view's input checks passed a moved hold arc"; exit 1; \
	fi
	@if grep -q 'FLW-0963.* 1 of 4 check arcs not matched without derates, such as {wb_data\[105\] hold fall' $(VIEW_CASE_WORK)/check.log; then \
	  grep FLW-0963 $(VIEW_CASE_WORK)/check.log; \
	  echo "CASE PASS: the view's input checks stop on tests/cases/view_hold_moved.tcl"; \
	else \
	  grep FLW $(VIEW_CASE_WORK)/check.log; echo "CASE FAIL: the view's input checks did not stop on the moved arc"; exit 1; \
	fi
