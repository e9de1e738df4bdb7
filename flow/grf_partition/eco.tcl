source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PARTITION_FLOW)/read_constraints.tcl

set ::level_constraints $::env(PARTITION_FLOW)/read_constraints.tcl
source $::env(PROJECT_ROOT)/flow/route_repair.tcl

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
