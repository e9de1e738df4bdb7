source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(TOP_FLOW)/final_setup.tcl

# The stage's incremental global route needs the top's global-route settings:
# no M7 capacity over a partition, the partitions' edges kept clear, and an M7
# trunk for every net that it sends across a partition. Without them, a changed
# net that crosses a partition leaves shorts in its M1 to M6 obstruction.
source $::env(TOP_FLOW)/global_route_setup.tcl

set ::level_constraints $::env(TOP_FLOW)/read_constraints_tree.tcl
source $::env(PROJECT_ROOT)/flow/route_repair.tcl

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
