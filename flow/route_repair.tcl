set block [ord::get_db_block]

# instances named like a net
# A parasitics file names a driver as instance:pin, and the readers take the
# pin of an instance that shares its net's name for a node of that net. The
# bank clock buffers, named like their nets, had no driver at sign-off, and
# the netlist readers stopped on the clash (run p10), so they are renamed.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    utl::info FLW 541 "[$inst getName] renamed [$inst getName]_buffer"
    $inst rename [$inst getName]_buffer
  }
}

source [file join [file dirname [info script]] route_procs.tcl]

# The resizer cannot extract the nets that it changes, and without an
# estimate it took wire load models (EST-0027). A BUFx3 that it added then
# drove 145 fF of new route, and setup fell to -1457 ps after routing. The
# placement estimate is therefore set first and the SPEF read over it.
estimate_parasitics -placement
set routed_db $::env(OBJECTS_DIR)/6_0_routed.odb
write_db $routed_db
extract_routed $routed_db $::env(OBJECTS_DIR)/6_0_routed.spef
file delete $routed_db
report_repair_state "routed"

set before [net_signatures $block]
set masters [placed_masters $block]

# incremental route
# Every change below happens inside the incremental global route, so that the
# nets it touches get new guides (the top's first try changed clock nets
# before it, and the router stopped with DRT-0222 on a pin without a guide).
# The incremental global route counts the kept wires as used tracks, so the
# platform's 25% reserve is taken off. With it, 74 of 983 rerouted nets were
# led up to 222 um round the macro field.
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -start_incremental

# gated branches, clock slew and SLVT
# Gated branches are balanced on the routed parasitics first, since the port
# budgets and hold depend on them. Registers left on a trunk move to its
# nearest leaf. Then, for port registers past a window round their mean,
# gated branches of port registers lose or gain delay buffers where that
# narrows their distance from the mean, such registers move to a leaf nearby,
# as after the tree, and the leaves of those still late are sized up. Clock
# drivers whose register pins are
# over 60 ps at the slow corner are sized up, or split when at their largest
# size, in up to three passes. Logic cells
# on paths with less than the stage's 30 ps setup margin then move to SLVT, up
# to 33% of the cells (the limit is 35%), ahead of repair.
# The tree's arrivals change only in the stage's first round; later rounds
# repair clock slew and data paths on the tree as the first round left it. In
# p29 every round moved the clock again on parasitics that a new route then
# changed: taking delay buffers off three gated branches in round 2 drew the
# port registers' mean 5 ps earlier, leaf splits in round 3 added their own
# wires, and the latest port register went from 50.3 to 58.3, 86.2 and 114.9
# ps after the mean while hold, repaired each round against a moved tree, went
# from -3.8 to -45.7 ps. A level's recipe names the round in ECO_ROUND; with
# none named, as on the top, every round is a first round.
source [file join [file dirname [info script]] clock_branches.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
set port_pins [port_register_pins]
lassign [port_register_spread $port_pins] mean early late
utl::info FLW 588 "routed: port-register clock from [format %.1f $early] to [format %.1f $late] ps around the mean of [format %.1f $mean] ps"
set round 1
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne ""} {
  set round $::env(ECO_ROUND)
}
if {$round == 1} {
  balance_gated_branches 15 $port_pins
  set moved [move_trunk_registers]
  utl::info FLW 583 "$moved registers moved from trunks to leaves"
  # A moved clock pin leaves its nets flagged for a new estimate, and the next
  # timing query stopped the top's stage (EST-0104, run t31), so the estimate
  # is made again and the routed parasitics read over it.
  if {$moved} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_routed.spef
    }
  }
  # A level may set the windows of these steps (gated branches, moves,
  # leaf sizes); they are 38, 35 and 38 ps unless it does.
  lassign {38 35 38} center_window pull_window hurry_window
  if {[info exists ::repair_port_windows]} {
    lassign $::repair_port_windows center_window pull_window hurry_window
  }
  utl::info FLW 580 "[center_gated_port_registers $port_pins $center_window $::env(OBJECTS_DIR)/6_0_routed.spef] delay buffers changed on gated branches of port registers"
  utl::info FLW 554 "port registers: [llength $port_pins], [pull_port_registers $port_pins $pull_window 30] moved to leaves nearer their mean"
  utl::info FLW 586 "[hurry_late_port_leaves $port_pins $hurry_window] leaf buffers of late port registers sized up"
  refresh_split_parasitics
} else {
  utl::info FLW 975 "round $round: the tree's branches, leaves and register clocks stay as the first round left them"
}
if {[info procs ::level_repair_steps] ne ""} {
  ::level_repair_steps
  refresh_split_parasitics
}
foreach pass {1 2 3} {
  repair_clock_slew 60
  refresh_split_parasitics
}
if {$round == 1} {
  utl::info FLW 557 "[delay_capture_registers 30 25 3 $::env(OBJECTS_DIR)/6_0_routed.spef] registers clocked later"
}
swap_to_slvt 30 33

# The swaps leave the nets around them flagged for a new estimate, which stops
# repair (EST-0104), so the estimate is made again and the routed parasitics
# read over it.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_routed.spef
}

# port budgets on the changed tree
# The constraints count the port budgets from the register clocked nearest the
# tree's mean, chosen when they are read, and the clock steps above move both.
# Read only at load, p17's stage ended at -2.7 ps of hold where a new session
# on its database read -15.0 ps on the write-data port registers, so the port
# delays are dropped and the constraints read again before repair and before
# the last report.
proc read_port_budgets {} {
  if {![info exists ::level_constraints]} {
    utl::warn FLW 599 "no level constraints named; port budgets stay on the tree as loaded"
    return
  }
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  source $::level_constraints
}
read_port_budgets
report_repair_state "balanced"
lassign [port_register_spread $port_pins] mean early late
utl::info FLW 588 "balanced: port-register clock from [format %.1f $early] to [format %.1f $late] ps around the mean of [format %.1f $mean] ps"

# repair
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# The setup margin is kept for the kit update's 10% more wire capacitance,
# and the hold margin for the 5 ps that flat timing reads worse than a
# partition alone. A repair pass on the partition takes about 15 s at this
# size, and a port path that repair cannot shorten held it on one endpoint for
# over 100 passes (p17's tree database). The worst fifth of the endpoints are
# worked, at most 100 passes each.
# A level may widen the slew margin: nets that the stage reroutes are repaired
# on placement estimates, which read the top's long spine nets up to 50 ps
# under their new routes (t27).
set slew_margin 10
if {[info exists ::repair_slew_margin]} {
  set slew_margin $::repair_slew_margin
}
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
repair_timing_on_routes -setup -setup_margin 30 -repair_tns 20 -max_iterations 100 -verbose
repair_timing_on_routes -hold -hold_margin 10 -verbose

legalize_changed $block $masters

set rerouted [destroy_changed_wires $block $before]

# nets that the router left in violations
# The router can end with a few shorts where a net reaches a pin beside an
# obstruction (four on the top, run t21). Those nets are routed again with the
# changed ones.
set base_drc [file join $::env(RESULTS_DIR) 5_route_drc.rpt]
if {[file exists $base_drc]} {
  set file [open $base_drc]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  foreach source $names {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      utl::info FLW 553 "[$net getName] left in a violation by the router is routed again"
    }
  }
}
incr rerouted [release_scan_enable_nets $block]
utl::info FLW 551 "$rerouted nets lose their wires and are routed again"
global_route -end_incremental -allow_congestion -resistance_aware -verbose

# detailed route, filler and supply pins
# Violations that the router leaves are reported and the database is still
# written, so that sign-off's routing check judges them. On the top (run t22)
# the router held 34 violations at the partitions' edges through its passes,
# which would have stopped the stage here and lost its repair.
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set repaired_db $::env(RESULTS_DIR)/6_1_fill.odb
if {[route_eco $drc_report $repaired_db 5]} {
  utl::warn FLW 552 "detailed routing left violations, listed in $drc_report"
}

# timing on the new routes
extract_routed $repaired_db $::env(OBJECTS_DIR)/6_0_repaired.spef
read_port_budgets
report_repair_state "repaired"
# The port-register window (sign-off: 50 ps from the mean at every corner)
# is judged on the new routes too, and the recipe repeats the stage while
# this estimate is more than 43 ps from the mean: p23's estimate of 50.0 ps
# read 45.8 ps at sign-off, and its kit update, which may not change the
# tree, 49.6 ps.
lassign [port_register_spread [port_register_pins]] mean early late
utl::info FLW 588 "repaired: port-register clock from [format %.1f $early] to [format %.1f $late] ps around the mean of [format %.1f $mean] ps"
