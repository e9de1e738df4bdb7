# partitions on an early branch
# A partition's registers sit about 400 ps behind its clock pin at the slow
# corner, about as far as the top's registers sit behind the root. The
# partitions' pins, all on the spine, are fed from the clock port through a
# buffer of their own in the middle of the spine and the repeaters that repair
# puts on the branch, so that their registers line up with the top's.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_port [$block findBTerm clk]

# Delay stages between the port and the top's own trees bring the top's
# registers that much closer to the partitions' registers. With ten stages the
# top's registers (mean 756 ps at the slow corner) sat 166 ps behind the
# partitions' (pin 189 to 223 ps, tree 369 ps), and the EU inputs into the
# partitions missed setup by 81 ps after the tree (run t14).
set delay_stages 3
for {set stage 0} {$stage < $delay_stages} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$clock_port getNet] getName]] \
    -buffer_name clk_delay_$stage -net_name clk_delayed_$stage
}

set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set branch_root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clk_partition_root]
# the branch root sits at the middle of the spine, equally far from the four pins
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grf_partition"} {
    set pin_box [[$inst findITerm clk] getBBox]
    lappend partition_pins [list [$pin_box xMin] [$pin_box yMin]]
  }
}
set middle_x [expr {([tcl::mathfunc::min {*}[lmap pin $partition_pins {lindex $pin 0}]] + [tcl::mathfunc::max {*}[lmap pin $partition_pins {lindex $pin 0}]]) / 2}]
set middle_y [expr {([tcl::mathfunc::min {*}[lmap pin $partition_pins {lindex $pin 1}]] + [tcl::mathfunc::max {*}[lmap pin $partition_pins {lindex $pin 1}]]) / 2}]
$branch_root setLocation $middle_x $middle_y
$branch_root setPlacementStatus PLACED
[$branch_root findITerm A] connect [$clock_port getNet]
set branch [odb::dbNet_create $block clk_partitions]
$branch setSigType CLOCK
[$branch_root findITerm Y] connect $branch
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grf_partition"} {
    [$inst findITerm clk] connect $branch
    incr joined
  }
}
utl::info FLW 936 "$joined partition clock pins joined to their branch"
global_connect
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# staging macros onto the register tree
# Each macro gets a BUFx12 of its own beside its clock pins, fed from the net
# that feeds the leaf buffer of the register taking its read data. The macro
# then sits at that register's level of the tree. Joined to the leaf net
# itself, the two clock pins (25 fF each) slowed the leaf to 375 ps of slew
# (run t13).
set block [ord::get_db_block]
set db [ord::get_db]
set staging_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set leaf ""
  foreach sink [[[$inst findITerm {rdata_out[0]}] getNet] getITerms] {
    set clock_pin [[$sink getInst] findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set leaf [$clock_pin getNet]
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 934 "no register takes the read data of [$inst getName]"
  }
  set feed $leaf
  set leaf_driver [$leaf getFirstOutput]
  if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    set feed [[[$leaf_driver getInst] findITerm A] getNet]
  }

  set name [string map {\\ "" . _ / _ [ _ ] _} [$inst getName]]
  # a buffer named like its net loses its driver pin in a parasitics file
  set buffer [odb::dbInst_create $block $staging_buffer clk_staging_buffer_$name]
  set pin_box [[$inst findITerm rclk] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set staging_net [odb::dbNet_create $block clk_staging_$name]
  $staging_net setSigType CLOCK
  [$buffer findITerm Y] connect $staging_net
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] connect $staging_net
    incr joined
  }
  utl::info FLW 932 "[$inst getName] clocked from [$feed getName] through [$buffer getName]"
}
utl::info FLW 933 "$joined staging macro clock pins joined to the register tree"
global_connect

# port budgets after the tree
# write_sdc leaves out set_timing_derate, and the port budgets count from the
# built tree's mean arrival, so the project's constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# axi_clk branch
# The divider's clock gate hangs near the root, so the AXI slave was clocked
# about 250 ps ahead of the registers on clk that take its requests, and hold
# repair at the fast corner stopped at -144 ps (run t17). Buffers after the
# gate bring the branch's mean arrival to within 15 ps of the clk registers'.
source [file join [file dirname [info script]] .. clock_branches.tcl]

set block [ord::get_db_block]
set divider_gate [$block findInst u_clock_divider.u_clock_gate.u_icg]
set axi_registers {}
foreach name [branch_registers [[$divider_gate findITerm GCLK] getNet]] {
  dict set axi_registers $name 1
}
set axi_pins {}
set clk_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[dict exists $axi_registers [$inst getName]]} {
    lappend axi_pins $pin
  } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend clk_pins $pin
  }
}
set target [clock_arrival $clk_pins]
set arrival [clock_arrival $axi_pins]
set stage 0
while {$target - $arrival > 15 && $stage < 16} {
  insert_buffer -net [get_nets [[[$divider_gate findITerm GCLK] getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name axi_clk_delay_$stage -net_name axi_clk_delayed_$stage
  estimate_parasitics -placement
  set arrival [clock_arrival $axi_pins]
  incr stage
}
utl::info FLW 937 "axi_clk: [llength $axi_pins] registers, $stage delay stages, mean arrival [format %.1f $arrival] ps against [format %.1f $target] ps on clk"

repair_timing_helper -setup
# Each of the staging macros' 264 inputs needs 50 ps of hold, and every EU
# input meets a partition's hold time, which is more than the stock limit of
# hold buffers allows.
repair_timing_helper -hold -max_buffer_percent 60
detailed_placement
check_placement -verbose

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
