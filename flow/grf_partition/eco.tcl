source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PARTITION_FLOW)/read_constraints.tcl

set ::level_constraints $::env(PARTITION_FLOW)/read_constraints.tcl
# The stage's clock steps act only on port registers past the 43 ps that the
# recipe holds the stage to. At 38, 35 and 38 ps, on p30's routed tree, whose
# port registers lay from -31 to +39 ps around their mean once the trunk
# registers had moved, they took a delay buffer off write-buffer entry 0's
# branch and sized up two leaves of entry 1, whose trunk then took a new
# route: entry 1's other leaves were clocked 55 ps late after the round.
set ::repair_port_windows {43 43 43}
source $::env(PROJECT_ROOT)/flow/route_repair.tcl

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
