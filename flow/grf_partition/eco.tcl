source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] read_constraints.tcl]
set block [ord::get_db_block]

# instances named like a net
# A parasitics file names a driver as instance:pin, and the readers take the
# pin of an instance that shares its net's name for a node of that net. The
# bank clock buffers, named like their nets, had no driver at sign-off (run
# p10), so they are renamed.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    utl::info FLW 541 "[$inst getName] renamed [$inst getName]_buffer"
    $inst rename [$inst getName]_buffer
  }
}

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 6_0_eco_input.spef]
write_spef $spef
read_spef $spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

# connections before repair
proc connections {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set before [connections $block]

# repair
remove_fillers
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# wires
# The router takes every net that has a global route as one to route, and ran
# into the old wires with over a million violations (run p10). Every signal
# wire is taken off, and the nets are routed again from new global routes.
set changed 0
dict for {name pins} [connections $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
utl::info FLW 542 "$changed nets changed by the repair"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 10 -allow_congestion -verbose

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
