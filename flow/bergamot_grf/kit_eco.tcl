source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KIT_FROZEN_DB) $::env(KIT_FROZEN_SDC)
source $::env(TOP_FLOW)/final_setup.tcl

# port budgets from the routed tree
# The constraints count the port budgets from the register clocked nearest
# the tree's mean, chosen when they are read. Read at load, before any
# parasitics, they chose u_send_return.return_data[74], 12 ps before the mean
# at the fast corner once the routes were extracted, so hold repair on the
# EU inputs worked against budgets 12 ps shorter than sign-off's: the stage
# read -16.2 ps of hold on 1,296 endpoints where sign-off read +9.1 ps at FF
# at least, and its buffers cost the EU inputs 15.1 ps of setup at SS (run
# t32kit). The frozen routes are extracted here with the raised rules, and
# the port delays dropped and read again, as the frozen design's repair
# stage does.
source $::env(PROJECT_ROOT)/flow/route_procs.tcl
extract_routed $::env(RESULTS_DIR)/$::env(KIT_FROZEN_DB) $::env(OBJECTS_DIR)/6_kit_budgets.spef
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
source $::env(TOP_FLOW)/read_constraints_tree.tcl
utl::info FLW 974 "port budgets read again on the extracted frozen routes"

# buffer removal
# t34kit's setup repair stopped at its first move, on the output port
# eu3_issue_ready[2], with GRT-0703 (no segment of the net's route reaches
# the pin position). The moves start with taking a buffer out, which merges
# two nets' routes, so the top's kit repair leaves buffers in place.
rename ::repair_timing ::repair_timing_stock
proc ::repair_timing {args} {
  ::repair_timing_stock -skip_buffer_removal {*}$args
}
source $::env(PROJECT_ROOT)/flow/kit_eco.tcl

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
