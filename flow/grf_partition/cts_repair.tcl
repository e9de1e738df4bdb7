# banks onto the register tree
# Each bank gets a BUFx12 of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer, so the macro sits at the leaf level of
# the registers around it.
set block [ord::get_db_block]
set db [ord::get_db]
set bank_buffer [$db findMaster BUFx12_ASAP7_75t_L]

# buffers behind the write-buffer clock gates
set gated_buffers {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend pending [[$inst findITerm GCLK] getNet]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach sink [$net getITerms] {
    set output [[$sink getInst] findITerm Y]
    if {![$sink isOutputSignal] && [string match BUF* [[[$sink getInst] getMaster] getName]] && [$output getNet] ne "NULL"} {
      dict set gated_buffers [[$sink getInst] getName] 1
      lappend pending [$output getNet]
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[dict exists $gated_buffers [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach sink [[$output getNet] getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
utl::info FLW 534 "[llength $leaves] leaf buffers"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 532 "no leaf buffer found for [$inst getName]"
  }
  set feed [[$nearest findITerm A] getNet]
  set name [string map {\\ "" . _ [ _ ] _} [$inst getName]]
  # a buffer named like its net loses its driver pin in a parasitics file
  set buffer [odb::dbInst_create $block $bank_buffer clk_bank_buffer_$name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set bank_net [odb::dbNet_create $block clk_bank_$name]
  $bank_net setSigType CLOCK
  [$buffer findITerm Y] connect $bank_net
  [$inst findITerm clk] connect $bank_net
  utl::info FLW 533 "[$inst getName] clocked from [$feed getName] beside [$nearest getName]"
}
global_connect

source [file join [file dirname [info script]] read_constraints.tcl]
estimate_parasitics -placement

# gated branches
# The builder gives the four write-buffer branches, behind their clock gates,
# two or three levels where the ungated tree has six or seven. Their registers
# take wb_data from the port, so buffers after each gate bring the branch's
# mean arrival to within 15 ps of the ungated registers' mean.
source [file join [file dirname [info script]] .. clock_branches.tcl]

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gated {}
foreach gate $gates {
  foreach name [branch_registers [[$gate findITerm GCLK] getNet]] {
    dict set gated $name [$gate getName]
  }
}
set ungated_pins {}
set gated_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[dict exists $gated [$inst getName]]} {
    dict lappend gated_pins [dict get $gated [$inst getName]] $pin
  } elseif {![[$inst getMaster] isBlock]} {
    lappend ungated_pins $pin
  }
}
set target [clock_arrival $ungated_pins]
utl::info FLW 521 "ungated registers: [llength $ungated_pins], mean clock arrival [format %.1f $target] ps"

set stage_limit 8
foreach gate $gates {
  set gate_name [$gate getName]
  set pins [dict get $gated_pins $gate_name]
  set arrival [clock_arrival $pins]
  set stage 0
  while {$target - $arrival > 15 && $stage < $stage_limit} {
    set net [[$gate findITerm GCLK] getNet]
    set base [string map {\\ "" . _ [ _ ] _} $gate_name]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${base}_delay_$stage -net_name ${base}_delayed_$stage
    estimate_parasitics -placement
    set arrival [clock_arrival $pins]
    incr stage
  }
  utl::info FLW 522 "$gate_name: [llength $pins] registers, $stage delay stages, mean clock arrival [format %.1f $arrival] ps"
}

# port registers
# The budgets at the ports assume the port registers' clocks within 50 ps of
# their mean. The builder leaves some of the operand registers at the ends of
# the longest branches (64.6 ps late after routing, run p10), so those more
# than 35 ps off move to a leaf nearby.
set port_pins [port_register_pins]
set moved [pull_port_registers $port_pins 35 30]
estimate_parasitics -placement
# Leaves still holding port registers more than 35 ps late move to a branch of
# their own, fed earlier: in p29 the leaves of 78 registers had no leaf nearer
# the mean within reach, and the operand registers at the partition's south-west
# corner were clocked 45 ps after the mean after routing.
utl::info FLW 976 "[split_late_port_branches $port_pins 35] groups of late port-register leaves on branches of their own"
lassign [port_register_spread $port_pins] mean early late
utl::info FLW 523 "port registers: [llength $port_pins], $moved moved, clock from [format %.1f $early] to [format %.1f $late] ps around the mean of [format %.1f $mean] ps"

source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# useful skew
# Registers that miss setup only by the tree's skew are clocked later, ahead
# of hold repair, where their outputs and hold leave room for it.
utl::info FLW 524 "[delay_capture_registers 30 25 3] registers clocked later"

# Setup waits for global routing. Placement repair left 29.7 ps with ideal
# clocks, the tree took it to -42.9 ps (TNS -355.6 ps, run p12), and repair
# here then spent 25 minutes on the last 7 ps with placement parasitics.
repair_timing_helper -hold
detailed_placement
check_placement -verbose

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
