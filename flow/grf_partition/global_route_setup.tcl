source [file join [file dirname [info script]] read_constraints.tcl]

# upper layers
# Over the banks only M5 and M6 are free, between the supply straps. With any
# share of them held back, global routing sent the read crossbar's nets
# between the two bank channels up into the logic band and back, and the bank
# read nets round the banks' corners. On p21's placement, holding back 15%
# gave 31 overflowing edges and crossbar routes 14% over their Steiner length,
# with single nets at 2.9 times; holding back none gave no overflow and 3%,
# and the worst crossbar slack before repair went from -60 to +105 ps.
set_global_routing_layer_adjustment M5 0
set_global_routing_layer_adjustment M6 0

# The flow's incremental routes after repair stop on any overflow that is left.
# The remaining overflow goes to the detailed router, which has the 25% that
# the platform holds back, so every global route here allows it.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    ::global_route_stock -allow_congestion {*}$args
  }
}

# SLVT ahead of repair
# Logic cells on paths with less than 30 ps move to SLVT, up to 30% of the
# cells (the limit is 35%). On p16b's placed database this took the endpoints
# under 30 ps from 565 to 21, where repair had added buffers. The swaps are
# made on the placement estimate, and the estimate is made again after them,
# since the nets around swapped cells are otherwise left flagged and repair
# stops (EST-0104).
source $::env(PROJECT_ROOT)/flow/vt_swap.tcl
estimate_parasitics -placement
swap_to_slvt 30 30
estimate_parasitics -placement

# setup repair passes
# Repair on global-route parasitics ran hundreds of passes on one endpoint:
# 1,730 in run p15 (stopped), and p16 held -50.7 ps from pass 141 to 220.
# It stops after 150 passes, and the repair stage on the routed database takes
# up the rest.
if {[info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock -max_iterations 150 {*}$args
  }
}

# larger scan flops
# The platform bars every SDF cell, so that synthesis maps no scan flop, and
# repair could not size a register up: outputs of x1 registers reached 204 ps
# of slew on the grant's path (run p13). Repair may use the x2 to x4 scan
# flops of the registers' own flavour; SLVT scan flops stay barred.
unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}]
