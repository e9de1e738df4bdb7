# The endpoint repair (endpoint_procs.tcl) on a routed top, written as
# 6_1_fill.odb for the final report: on the repair rounds' output
# (6_1_rounds.odb) in variant eco, and on the kit stage's output
# (6_1_kit_repaired.odb) in variant kit, whose session reads the raised
# layer values and extraction rules. ENDPOINT_INPUT names the database, and
# ENDPOINT_SETUP_TARGET and ENDPOINT_HOLD_TARGET the slacks in ps, in the
# session's two-corner reading, under which an endpoint is worked.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ENDPOINT_INPUT).odb $::env(ENDPOINT_INPUT).sdc
source $::env(TOP_FLOW)/final_setup.tcl

# as in the rounds: the scan ports' old exceptions go, so that the
# constraints read again set the current ones
unset_path_exceptions -setup -from [get_ports {scan_en scan_in*}]
unset_path_exceptions -hold -from [get_ports {scan_en scan_in*}]

# The incremental global route takes the rounds' settings: the top's
# global-route setup, and the rounds' widening of M7 trunks that meet a strap.
# The rounds' script runs a round when it is sourced, so only its procedures
# are read from it.
source $::env(TOP_FLOW)/global_route_setup.tcl
set file [open $::env(TOP_FLOW)/eco.tcl]
set command ""
foreach line [split [read $file] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc (strap_gap|widen_blocked_trunks) } $command]} {
      eval $command
    }
    set command ""
  }
}
close $file
rename reroute_partition_crossings reroute_partition_crossings_only
proc reroute_partition_crossings {} {
  reroute_partition_crossings_only
  widen_blocked_trunks
}

source $::env(PROJECT_ROOT)/flow/route_procs.tcl
source $::env(TOP_FLOW)/endpoint_procs.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# ENDPOINT_DETOUR and ENDPOINT_SWAP_FLOOR, where given, turn on the removal
# of buffers off the way of failing setup paths and the flavour swaps for
# hold.
if {[env_var_exists_and_non_empty ENDPOINT_DETOUR]} {
  set ::endpoint_detour $::env(ENDPOINT_DETOUR)
}
if {[env_var_exists_and_non_empty ENDPOINT_SWAP_FLOOR]} {
  set ::endpoint_swap_floor $::env(ENDPOINT_SWAP_FLOOR)
}
set fill $::env(RESULTS_DIR)/6_1_fill.odb
if {![endpoint_eco $::env(ENDPOINT_SETUP_TARGET) $::env(ENDPOINT_HOLD_TARGET) $fill $::env(OBJECTS_DIR)/6_0_endpoints endpoint_port_budgets]} {
  file copy -force $::env(RESULTS_DIR)/$::env(ENDPOINT_INPUT).odb $fill
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
