source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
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

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
