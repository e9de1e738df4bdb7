# partitions on an early branch
# A partition's registers sit about 370 ps behind its clock pin at the slow
# corner, about as far as the top's registers sit behind the root. The
# partitions' pins, all on the spine, are fed from the clock port through a
# buffer of their own in the middle of the spine, and the top's tree is then
# delayed to the partitions' registers (below).
# One buffer drove all four pins (11.4 fF each) over about 110 um of wire each
# way, and partition 0's pin read 325 ps of slew at SS (run t27). Each pair of
# pins, the north pair and the south pair, now has a BUFx12 of its own between
# its two pins, so that the long wires from the root carry one buffer input
# each.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_port [$block findBTerm clk]
set tree_entry [lmap iterm [[$clock_port getNet] getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]

set branch_master [$db findMaster BUFx12_ASAP7_75t_L]
set branch_root [odb::dbInst_create $block $branch_master clk_partition_root]
# the branch root sits at the middle of the spine, equally far from the four pins
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grf_partition"} {
    set pin_box [[$inst findITerm clk] getBBox]
    lappend partition_pins [list [$pin_box xMin] [$pin_box yMin] [$inst findITerm clk]]
  }
}
if {[llength $partition_pins] != 4} {
  utl::error FLW 953 "[llength $partition_pins] partition clock pins, where the branch is built for four"
}
set middle_x [expr {([tcl::mathfunc::min {*}[lmap pin $partition_pins {lindex $pin 0}]] + [tcl::mathfunc::max {*}[lmap pin $partition_pins {lindex $pin 0}]]) / 2}]
set middle_y [expr {([tcl::mathfunc::min {*}[lmap pin $partition_pins {lindex $pin 1}]] + [tcl::mathfunc::max {*}[lmap pin $partition_pins {lindex $pin 1}]]) / 2}]
$branch_root setLocation $middle_x $middle_y
$branch_root setPlacementStatus PLACED
[$branch_root findITerm A] connect [$clock_port getNet]
set branch [odb::dbNet_create $block clk_partitions]
$branch setSigType CLOCK
[$branch_root findITerm Y] connect $branch
set partition_pins [lsort -integer -index 1 $partition_pins]
set joined 0
foreach side {south north} pair [list [lrange $partition_pins 0 1] [lrange $partition_pins 2 3]] {
  set pair_buffer [odb::dbInst_create $block $branch_master clk_partition_$side]
  $pair_buffer setLocation $middle_x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
  $pair_buffer setPlacementStatus PLACED
  [$pair_buffer findITerm A] connect $branch
  set pair_net [odb::dbNet_create $block clk_partitions_$side]
  $pair_net setSigType CLOCK
  [$pair_buffer findITerm Y] connect $pair_net
  foreach pin $pair {
    [lindex $pin 2] connect $pair_net
    incr joined
  }
}
utl::info FLW 936 "$joined partition clock pins joined to their branch, in pairs behind clk_partition_south and clk_partition_north"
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

source [file join [file dirname [info script]] .. clock_branches.tcl]
set block [ord::get_db_block]

# registers by clock
# The AXI4-Lite slave is clocked through the divider's gate, every other
# register straight from clk.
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

# top tree against the partitions' insertion
# Delay stages between the port and the top's own tree bring the top's
# registers level with the partitions' registers, which lie the insertion
# delay of the partition's view (the mean of its slowest and fastest clock
# paths) behind their pins. A fixed count went stale with each new view: three
# stages left the top 78 ps behind the partitions (run t18).
set view [open $::env(PARTITION_SLOW_LIB)]
set view_text [read $view]
close $view
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view_text -> fastest
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view_text -> slowest
set insertion [expr {($fastest + $slowest) / 2}]
set partition_clock_pins [lmap name {u_partition0 u_partition1 u_partition2 u_partition3} {get_pins $name/clk}]
set entry [lmap name $tree_entry {get_pins $name}]
set stage 0
while {1} {
  set partitions [expr {[clock_arrival $partition_clock_pins] + $insertion}]
  set top [clock_arrival $clk_pins]
  if {$partitions - $top < 20 || $stage == 16} {
    break
  }
  # insert_buffer appends a number to the name it is given, so the new stage
  # is found as the driver of the loads it took
  set load [sta::sta_to_db_pin [lindex $entry 0]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $entry \
    -buffer_name clk_delay_$stage -net_name clk_delayed_$stage
  set entry [get_pins [[[[$load getNet] getFirstOutput] getInst] getName]/A]
  estimate_parasitics -placement
  incr stage
}
utl::info FLW 938 "clk: $stage delay stages, top registers at [format %.1f $top] ps, partitions' registers at [format %.1f $partitions] ps ([format %.1f $insertion] ps inside)"

# partitions' branch against a late top tree
# The top's own tree can also end later than the partitions' registers: with
# the staging macros facing east (run t30) the top's registers came 627 ps
# after the port and the partitions' registers 573 ps, the delay stages above
# had nothing to do, and hold repair met 3,059 endpoints and stopped short
# (RSZ-0064). Delay stages ahead of the branch root then bring the
# partitions' registers level with the top's.
set partition_stage 0
while {1} {
  set partitions [expr {[clock_arrival $partition_clock_pins] + $insertion}]
  set top [clock_arrival $clk_pins]
  if {$top - $partitions < 10 || $partition_stage == 16} {
    break
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins clk_partition_root/A] \
    -buffer_name clk_partition_delay_$partition_stage -net_name clk_partition_delayed_$partition_stage
  estimate_parasitics -placement
  incr partition_stage
}
utl::info FLW 940 "clk: $partition_stage delay stages ahead of the partitions' branch, top registers at [format %.1f $top] ps, partitions' registers at [format %.1f $partitions] ps"

# axi_clk branch
# The divider's clock gate hangs near the root, so the AXI slave was clocked
# about 250 ps ahead of the registers on clk that take its requests, and hold
# repair at the fast corner stopped at -144 ps (run t17). Buffers after the
# gate bring the branch's mean arrival to within 15 ps of the clk registers'.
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

# port registers on branches of their own
# The port budgets count from the clk registers' mean arrival, and every
# register on a port path must lie within 50 ps of it. Left on the tree they
# sat at the ends of short and long branches (115 ps early to 85 ps late, run
# t18), and the late send-return input registers missed hold at the fast
# corner. Port registers are grouped by 20 um squares along their edge bands,
# and each group gets a leaf buffer of its own, fed from the tree net whose
# arrival brings the group to the mean.
set dbu [$block getDbUnitsPerMicron]
set target [clock_arrival $clk_pins]
set tree_nets {}
set pending [list [$clock_port getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    set output [$inst findITerm Y]
    if {[$sink isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[$inst getName] eq "clk_partition_root" || [string match clk_partition_delay_* [$inst getName]]
        || [string match clk_staging_buffer_* [$inst getName]]} {
      continue
    }
    lappend pending [$output getNet]
    lappend tree_nets [list [$output getNet] [$inst getLocation] [clock_arrival [list [get_pins [$inst getName]/Y]]]]
  }
}

set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    dict set port_registers [$inst getName] $inst
  }
}

set groups {}
foreach inst [dict values $port_registers] {
  set clock_net [[$inst findITerm CLK] getNet]
  if {[dict exists $axi_registers [$inst getName]] || [lsearch -index 0 $tree_nets $clock_net] < 0} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend groups "[expr {$x / (20 * $dbu)}],[expr {$y / (20 * $dbu)}]" [list $inst $x]
}

# A group of more than 24 registers is cut in x, to keep the leaf's slew low.
set squares $groups
set groups {}
dict for {key members} $squares {
  set members [lmap member [lsort -integer -index 1 $members] {lindex $member 0}]
  set parts [expr {([llength $members] + 23) / 24}]
  set size [expr {([llength $members] + $parts - 1) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    dict set groups $key,$part [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
}

# the tree net whose driver, with the leaf buffer's delay, lands a group
# nearest the target
proc nearest_feed {tree_nets location leaf_delay target reach} {
  lassign $location x y
  set best ""
  set best_error ""
  foreach tree_net $tree_nets {
    lassign $tree_net net driver_location arrival
    lassign $driver_location driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
      continue
    }
    set error [expr {abs($arrival + $leaf_delay - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

proc nearest_net {tree_nets location} {
  lassign $location x y
  set best ""
  set best_distance ""
  foreach tree_net $tree_nets {
    lassign $tree_net net driver_location
    lassign $driver_location driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set branches {}
set index 0
dict for {key members} $groups {
  if {![llength $members]} {
    continue
  }
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set location [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  set feed [nearest_feed $tree_nets $location 30 $target [expr {80 * $dbu}]]
  # With no tree net in reach, the nearest one feeds the group. Picked by
  # arrival alone within 500 um, EU0's reset synchronizer at the west edge was
  # fed from a leaf 480 um away and clocked 650 ps late (run t21).
  if {$feed eq ""} {
    set feed [nearest_net $tree_nets $location]
  }
  set leaf [odb::dbInst_create $block $leaf_master clk_port_buffer_$index]
  $leaf setLocation {*}$location
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $feed
  set leaf_net [odb::dbNet_create $block clk_port_$index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  foreach inst $members {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  lappend branches [list $leaf $location $members]
  incr index
}

# Leaf buffers whose registers all moved are removed, up the tree.
set removed 1
while {$removed} {
  set removed 0
  foreach tree_net $tree_nets {
    set net [lindex $tree_net 0]
    if {[catch {$net getITerms} sinks] || [llength $sinks] != 1} {
      continue
    }
    set driver [[lindex $sinks 0] getInst]
    if {[string match clkbuf_* [$driver getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set tree_nets [lsearch -all -inline -not -index 0 $tree_nets $net]
      set removed 1
      break
    }
  }
}
estimate_parasitics -placement

# One more pick for each group with the leaf delay it showed.
foreach branch $branches {
  lassign $branch leaf location members
  set arrival [clock_arrival [lmap inst $members {get_pins [$inst getName]/CLK}]]
  if {abs($arrival - $target) > 10} {
    set feed_arrival [clock_arrival [list [get_pins [$leaf getName]/A]]]
    set feed [nearest_feed $tree_nets $location [expr {$arrival - $feed_arrival}] $target [expr {80 * $dbu}]]
    if {$feed ne ""} {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $feed
    }
  }
}
estimate_parasitics -placement

set port_pins {}
foreach branch $branches {
  foreach inst [lindex $branch 2] {
    lappend port_pins [get_pins [$inst getName]/CLK]
  }
}
set early 0.0
set late 0.0
foreach pin $port_pins {
  set offset [expr {[clock_arrival [list $pin]] - $target}]
  set early [expr {min($early, $offset)}]
  set late [expr {max($late, $offset)}]
}
utl::info FLW 939 "clk: [llength $port_pins] port registers on [llength $branches] leaf buffers, [format %.1f $early] to [format %.1f $late] ps from the mean of [format %.1f $target] ps"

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
