# parasitics from the routes
# extract_parasitics rewrites the wires of every net in its own order and
# drops the router's patch rectangles (85,342 on the partition). The router
# then read the kept wires as 1.28 million violations at 30% of its first
# pass, so extraction runs in a second session on a copy of the database.
proc extract_routed {database spef} {
  set script [file rootname $spef].tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $script >& [file rootname $spef].log
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_repair_state {stage} {
  utl::info FLW 550 "$stage: setup WNS [format %.1f [sta::worst_slack -max]] ps,\
 hold WNS [format %.1f [sta::worst_slack -min]] ps,\
 setup TNS [format %.1f [sta::total_negative_slack -max]] ps"
  report_check_types -max_slew -max_capacitance -violators -format end
}

# net signatures
# A net keeps its wires when its pins, their cells and places are the same
# after the repair. Every other net loses its wires and is routed again.
# Threshold-voltage twins have the same outline, pins and metal, and differ
# only in their implant layers, so a cell that changes flavour keeps its
# wires and its place.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] _ASAP7_75t
}

proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $terms]
}

# design state before a repair
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

proc placed_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [footprint [$inst getMaster]]
    }
  }
  return $masters
}

# Only new and resized cells move: the rest are locked while the placer
# legalises them.
proc legalize_changed {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Every net whose signature changed loses its wires.
proc destroy_changed_wires {block before} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

# a buffer taken out of a routed net
proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# gated branches on routed parasitics
# A branch behind a clock gate was balanced on the placement estimate after
# the tree, and its routed wires came out faster: the write buffer's gated
# entries were clocked 88 ps ahead of the ungated registers at sign-off
# (p16b). A branch more than tolerance ps early gets delay buffers after its
# gate, and one that is late loses the delay buffers that the tree stage gave
# it.
proc balance_gated_branches {tolerance {port_pins {}}} {
  set port_names {}
  foreach pin $port_pins {
    dict set port_names [get_full_name $pin] 1
  }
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
  utl::info FLW 591 "ungated registers: [llength $ungated_pins], mean clock arrival [format %.1f $target] ps"

  foreach gate $gates {
    set gate_name [$gate getName]
    if {![dict exists $gated_pins $gate_name]} {
      continue
    }
    set pins [dict get $gated_pins $gate_name]
    set base [string map {\\ "" . _ [ _ ] _} $gate_name]
    set arrival [clock_arrival $pins]
    set start $arrival
    set added 0
    set removed 0

    # late: the tree stage's delay buffers come out, last first
    while {$arrival - $target > $tolerance} {
      set stages [lsort -decreasing -dictionary [lmap inst [$block getInsts] {
        expr {[string match ${base}_delay_* [$inst getName]] ? [$inst getName] : [continue]}
      }]]
      if {![llength $stages]} {
        break
      }
      # remove_buffers merges the two nets' global routes, which stops on
      # the routed database (GRT-0703, runs p21 and p22), so the loads move
      # to the input net by hand and that net is routed again.
      bypass_buffer [$block findInst [lindex $stages 0]]
      set arrival [clock_arrival $pins]
      incr removed
    }

    # early: delay buffers after the gate, except on a branch that holds
    # port registers, which center_gated_port_registers places against the
    # port registers' mean instead. p25's third round found the branches
    # that its second had moved there early here, and insert_buffer stopped
    # on the routed parasitics (EST-0104).
    set holds_ports 0
    foreach pin $pins {
      if {[dict exists $port_names [get_full_name $pin]]} {
        set holds_ports 1
        break
      }
    }
    while {!$holds_ports && $target - $arrival > $tolerance && $added < 8} {
      set net [[$gate findITerm GCLK] getNet]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ${base}_route_delay_$added -net_name ${base}_route_delayed_$added
      set arrival [clock_arrival $pins]
      incr added
    }
    utl::info FLW 592 "$gate_name: [llength $pins] registers, clock [format %.1f $start] ps, now [format %.1f $arrival] ps, $added delay buffers added, $removed removed"
  }
}

# port registers behind a clock gate
# The gated branches are balanced on their mean against the ungated
# registers', but the window that the port budgets assume counts from the
# port registers' mean. After p25's first round entry 0's branch had its mean
# 6.7 ps after the ungated one, and its write-data registers lay 35 to 69 ps
# after the port registers' mean, behind a delay buffer of about 28 ps that
# the tree stage had put after the gate. A branch whose port registers reach
# more than window ps past the mean loses its delay buffers, last first,
# while its earliest port register stays within the window, and one whose
# port registers lie more than window ps early gets a delay buffer while its
# latest stays within it. Timing is estimated again after each change, with
# the routed parasitics read over the estimate.
proc center_gated_port_registers {pins window spef} {
  set block [ord::get_db_block]
  set gate_of {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach name [branch_registers [[$inst findITerm GCLK] getNet]] {
        dict set gate_of $name $inst
      }
    }
  }
  set by_gate {}
  foreach pin $pins {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $gate_of $name]} {
      dict lappend by_gate [[dict get $gate_of $name] getName] $pin
    }
  }
  set changed 0
  dict for {gate_name gate_pins} $by_gate {
    set gate [$block findInst $gate_name]
    set base [string map {\\ "" . _ [ _ ] _} $gate_name]
    for {set step 0} {$step < 4} {incr step} {
      set mean [clock_arrival $pins]
      set arrivals [lmap pin $gate_pins {
        set arrival [pin_arrival $pin]
        expr {$arrival eq "" ? [continue] : $arrival - $mean}
      }]
      if {![llength $arrivals]} {
        utl::warn FLW 578 "$gate_name: no clock arrival at its port registers"
        break
      }
      set early [tcl::mathfunc::min {*}$arrivals]
      set late [tcl::mathfunc::max {*}$arrivals]
      set worst [expr {max(-$early, $late)}]
      # a change must narrow the branch's worst distance from the mean
      if {$late > $window} {
        set stages [lsort -decreasing -dictionary [lmap inst [$block getInsts] {
          expr {[string match ${base}_*delay_* [$inst getName]] ? [$inst getName] : [continue]}
        }]]
        if {![llength $stages]} {
          break
        }
        set stage [$block findInst [lindex $stages 0]]
        set delay [expr {[pin_arrival [get_pins [$stage getName]/Y]] - [pin_arrival [get_pins [$stage getName]/A]]}]
        if {max($delay - $early, $late - $delay) >= $worst} {
          break
        }
        bypass_buffer $stage
        set action "[lindex $stages 0] ([format %.1f $delay] ps) taken out"
      } elseif {$early < -$window} {
        # a BUFx4 after a gate took about 28 ps on p25
        if {max(-28 - $early, $late + 28) >= $worst} {
          break
        }
        set net [[$gate findITerm GCLK] getNet]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
          -buffer_name ${base}_port_delay_$step -net_name ${base}_port_delayed_$step
        set action "delay buffer added after the gate"
      } else {
        break
      }
      estimate_parasitics -placement
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
      }
      utl::info FLW 579 "$gate_name: port registers [format %.1f $early] to [format %.1f $late] ps from their mean of [format %.1f $mean] ps, $action"
      incr changed
    }
  }
  return $changed
}

# registers on a trunk
# The tree builder left four write-data registers on the net that feeds the
# leaf buffers of their write-buffer entry, 75 um from its driver, and their
# clock slew was 107 ps at the typical corner after routing (p22). Such a
# register moves to the nearest leaf below that net.
proc move_trunk_registers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match clkbuf_leaf_* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend leaves $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $leaves]} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set leaf_net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      utl::info FLW 584 "[[$iterm getInst] getName]: clock moves from trunk [$net getName] to [$leaf_net getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away"
      incr moved
    }
  }
  return $moved
}

# late port-register leaves
# Port registers that stay more than window ps after the mean, with no leaf
# nearer the mean within reach, get their leaf buffer one size larger. Entry
# 0's write-data leaf was 58 ps late in the stage's estimate after p23's third
# round, and sign-off read 51.2 ps at SS against a window of 50. A leaf
# buffer that is already at its largest size is split instead: p24's four
# rounds left entry 0's write-data registers 66.7 ps late at SS behind a leaf
# that could grow no further.
proc hurry_late_port_leaves {pins window} {
  set db [ord::get_db]
  set mean [clock_arrival $pins]
  set drivers {}
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival eq "" || $arrival - $mean <= $window} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
      continue
    }
    if {$drive >= 16} {
      if {[split_clock_net [[$inst findITerm Y] getNet]]} {
        utl::info FLW 589 "$name: $master at its largest size, its net split for late port registers"
        incr resized
      }
      continue
    }
    foreach size {4 6 8 12 16} {
      set next [$db findMaster BUFx${size}f_ASAP7_75t_$flavour]
      if {$next eq "NULL"} {
        set next [$db findMaster BUFx${size}_ASAP7_75t_$flavour]
      }
      if {$size > $drive && $next ne "NULL"} {
        $inst swapMaster $next
        utl::info FLW 587 "$name: $master to [$next getName] for late port registers"
        incr resized
        break
      }
    }
  }
  return $resized
}

# a clock net split in two
# The register pins on the far side of the net from its driver, split at the
# median across the longer side of their box, move to a copy of the driver
# placed at their centre and fed from the same net.
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 4} {
    return 0
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis 1
  if {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]} {
    set axis 2
  }
  set coordinates [expr {$axis == 1 ? $xs : $ys}]
  set median [lindex $coordinates [expr {[llength $coordinates] / 2}]]
  set driver_side [expr {($axis == 1 ? $driver_x : $driver_y) < $median}]
  set far {}
  foreach sink $sinks {
    if {([lindex $sink $axis] < $median) != $driver_side} {
      lappend far $sink
    }
  }
  if {![llength $far] || [llength $far] == [llength $sinks]} {
    return 0
  }

  set name [$driver getName]_split
  set net_name [$net getName]_split
  for {set index 1} {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {incr index} {
    set name [$driver getName]_split$index
    set net_name [$net getName]_split$index
  }
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set new_net [odb::dbNet_create $block $net_name]
  $new_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $new_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $new_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  utl::info FLW 585 "[$net getName]: [llength $far] of [llength $sinks] pins move to $name on $net_name"
  set ::clock_nets_split 1
  return 1
}

# parasitics after a split
# The moved clock pins leave both nets flagged for a new estimate, and the
# next timing query stopped the partition's stage (EST-0104, run p27), so the
# estimate is made again and the routed parasitics read over it.
set ::clock_nets_split 0
proc refresh_split_parasitics {} {
  if {!$::clock_nets_split} {
    return
  }
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_routed.spef
  }
  set ::clock_nets_split 0
}

# clock slew at register pins
# Sign-off holds clock pins to 60 ps at the typical corner. Leaves behind the
# write buffer's gates reached 124 ps there (p16b), so the driver of each
# clock net with a register pin over limit ps at the slow corner takes the
# next larger buffer or gate of its flavour. A buffer with no larger twin is
# split instead: a leaf that the port registers' moves had taken from 10 to
# 41 pins over 28 um still had 67 ps at the typical corner behind a BUFx16f
# (p22). Macro clock pins are left alone: at the top, splitting the driver of
# the partitions' clock moved their arrival and hold fell from -21 to -92 ps
# (t24's first repair stage).
proc repair_clock_slew {limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  sta::worst_slack -max
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)x(\d+)[a-z]*_ASAP7_75t_(L|R|SL)$} $master -> family drive flavour]} {
      utl::warn FLW 593 "$name ($master) drives a clock pin over $limit ps and has no larger twin here"
      continue
    }
    set next ""
    foreach size {4 6 8 12 16} {
      if {$size > $drive} {
        foreach suffix {"" f} {
          set candidate [$db findMaster ${family}x$size${suffix}_ASAP7_75t_$flavour]
          if {$candidate ne "NULL" && $next eq ""} {
            set next $candidate
          }
        }
      }
    }
    if {$next ne "" && [$inst swapMaster $next]} {
      utl::info FLW 594 "$name: $master to [$next getName] for clock slew"
      incr resized
    } elseif {$next eq "" && $family eq "BUF"} {
      incr resized [split_clock_net [[$inst findITerm Y] getNet]]
    }
  }
  return $resized
}

# scan-enable nets
# Every stop of the router on a pin without an access point (DRT-1231) came
# on a scan-enable pin whose net kept its wires (three of three on p17's
# partition, each stop costing 7 to 20 minutes). The nets that reach a
# scan-enable pin are therefore routed again with the changed ones.
proc release_scan_enable_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE"} {
        odb::dbWire_destroy [$net getWire]
        incr count
        break
      }
    }
  }
  return $count
}

# detailed route of an ECO
# Each attempt runs in a session of its own on a copy of the database, and
# routes, fills and connects the supply pins before it writes routed_db. The
# router keeps the markers of an attempt that stopped with an error: p17's
# second attempt in one session held 6,515 of them to its last pass, 82% in
# the tiles of the first attempt's first batch, while its own count had
# reached 0 at pass 8.
proc route_eco {drc_report routed_db attempts} {
  set block [ord::get_db_block]
  set unrouted [file join $::env(OBJECTS_DIR) 6_0_unrouted.odb]
  set script [file join $::env(OBJECTS_DIR) 6_0_route.tcl]
  set file [open $script w]
  puts $file [list read_db $unrouted]
  puts $file [list detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  puts $file [list filler_placement $::env(FILL_CELLS)]
  puts $file global_connect
  puts $file [list write_db $routed_db]
  close $file

  set cleared_all 0
  set stopped 0
  for {set attempt 1} {1} {incr attempt} {
    write_db $unrouted
    set log [file join $::env(LOG_DIR) 6_0_route_$attempt.log]
    set start [clock seconds]
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >& $log}]
    set file [open $log]
    set text [read $file]
    close $file
    foreach line [regexp -all -inline -line {^.*(?:DRT-0199|DRT-1231|ERROR).*$} $text] {
      puts $line
    }
    utl::info FLW 556 "detailed route attempt $attempt took [expr {[clock seconds] - $start}] s, log $log"

    # unreachable pins
    # The router can stop with DRT-1231 on a pin that has no access point, on
    # a net that the repair did not touch (two scan-enable pins of p17's
    # partition, 2.5 minutes into the first pass). The nets of each such cell
    # lose their wires and the next attempt routes them.
    if {$failed} {
      set cleared 0
      foreach {- pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $text] {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
          }
        }
      }
      incr stopped
      if {!$cleared || $stopped >= $attempts} {
        utl::error FLW 598 "detailed route attempt $attempt failed, see $log"
      }
      utl::warn FLW 555 "detailed route attempt $attempt stopped on unreachable pins; $cleared nets of their cells lose their wires"
      continue
    }

    set file [open $drc_report]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    if {!$violations || $cleared_all} {
      return $violations
    }

    # Kept wires that the router cannot clear in its passes are given up, and
    # every signal net is routed again from its guides. That took 50 minutes on
    # the partition at 10 threads.
    set cleared 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    set cleared_all 1
    utl::warn FLW 558 "$violations violations left around kept wires; all $cleared signal nets lose their wires and are routed again"
  }
}

# timing repair on the routed parasitics
# On a database whose nets all have wires, repair_timing of OpenROAD 26Q2 sets
# the parasitics source to detailed routing, and its buffering moves then
# build each net's tree from the incremental global routes. After a round of
# this stage, those routes reach fewer pins than some nets have: in p27's
# second and third rounds repair gave 129 and 63 warnings that it could not
# build a driver's tree (RSZ-0075), and
# stopped on a net whose route missed a pin (RSZ-0074). Repair is therefore
# run with the placement source kept, which the command leaves alone when the
# design does not read as routed: its trees are Steiner trees, as in the
# flow's stages before routing, and timing stays on the routed parasitics
# read over the placement estimate. Run p27 had instead repaired again on
# placement estimates after the stop: that read -42.6 ps where the routed
# parasitics read -6.0, and added 2,502 cells.
proc repair_timing_on_routes {args} {
  rename ::design_is_routed ::design_is_routed_stock
  proc ::design_is_routed {args} {
    return 0
  }
  est::set_parasitics_src placement
  catch {repair_timing {*}$args} message options
  rename ::design_is_routed {}
  rename ::design_is_routed_stock ::design_is_routed
  return -options $options $message
}
