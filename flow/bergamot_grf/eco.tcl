source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(TOP_FLOW)/final_setup.tcl

# The loaded SDC keeps the exceptions that the routed database was built
# with, and reading the constraints again adds to them. The scan ports' old
# ten-cycle setup, which also covered the partitions' scan inputs, is taken
# off here, so that the constraints read below set the current ones.
unset_path_exceptions -setup -from [get_ports {scan_en scan_in*}]
unset_path_exceptions -hold -from [get_ports {scan_en scan_in*}]

# The stage's incremental global route needs the top's global-route settings:
# no M7 capacity over a partition, the partitions' edges kept clear, and an M7
# trunk for every net that it sends across a partition. Without them, a changed
# net that crosses a partition leaves shorts in its M1 to M6 obstruction.
source $::env(TOP_FLOW)/global_route_setup.tcl

# M7 trunks that meet a strap
# Global routing sent a tree leaf across partition 1 on an M7 guide one gcell
# wide, between straps over the partition but on a strap of the strip below
# and above it, and the router left two M7 shorts with VDD at its ends after
# 50 passes (t24, and again after this stage's first run on it). Such a guide
# is widened, one gcell each side at a time, until a track clears every strap
# along it by the spacing to a wide wire (72 nm) and half a wire.
proc strap_gap {x1 y1 x2 y2 straps margin} {
  set covers {}
  foreach strap $straps {
    lassign $strap sx1 sy1 sx2 sy2
    if {$sy2 > $y1 && $sy1 < $y2 && $sx2 + $margin > $x1 && $sx1 - $margin < $x2} {
      lappend covers [list [expr {$sx1 - $margin}] [expr {$sx2 + $margin}]]
    }
  }
  set free $x1
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover low high
    if {$low > $free} {
      return 1
    }
    set free [expr {max($free, $high)}]
  }
  return [expr {$free < $x2}]
}

proc widen_blocked_trunks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set width [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set height [expr {[lindex $rows 1] - [lindex $rows 0]}]
  set margin [expr {int(0.09 * [$block getDbUnitsPerMicron])}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m7} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "grf_partition"} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set widened 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m7} {
        continue
      }
      set box [$guide getBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$y2 - $y1 <= $x2 - $x1 || ![overlaps_any [list $x1 $y1 $x2 $y2] $partitions]} {
        continue
      }
      if {[strap_gap $x1 $y1 $x2 $y2 $straps $margin]} {
        continue
      }
      for {set step 1} {$step <= 4} {incr step} {
        set wx1 [expr {$x1 - $step * $width}]
        set wx2 [expr {$x2 + $step * $width}]
        if {[strap_gap $wx1 $y1 $wx2 $y2 $straps $margin]} {
          odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $wx1 $y1 $wx2 $y2] 0
          odb::dbGuide_create $net $m6 $m7 [odb::new_Rect $wx1 $y1 $wx2 [expr {$y1 + $height}]] 0
          odb::dbGuide_create $net $m6 $m7 [odb::new_Rect $wx1 [expr {$y2 - $height}] $wx2 $y2] 0
          utl::info FLW 917 "[$net getName]: M7 guide at x [expr {$x1 / 1000.0}] um meets a strap, widened by $step gcells each side"
          incr widened
          break
        }
      }
      if {$step > 4} {
        utl::warn FLW 918 "[$net getName]: M7 guide at x [expr {$x1 / 1000.0}] um meets a strap, and no wider guide clears it"
      }
    }
  }
  return $widened
}

# repeaters on nets led round a partition
# EU3's synchronized reset leaves the spine and is led round EU3 to its pins
# on the far edge, about 530 um on M5, M4 and M7, from one BUFx16f (777 ps of
# slew at SS on t25). Repair sees a straight 240 um over the partition. A net
# whose guides on M4 and above run at least min_detour times its pins' span
# gets a buffer at the middle of each guide run of min_run um or more, in the
# order of the path from its driver.
proc add_repeaters {min_detour min_run cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $cell]
  set tech [ord::get_db_tech]
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    set runs {}
    set guided 0
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set long [expr {max([$rect dx], [$rect dy])}]
      if {[[$guide getLayer] getRoutingLevel] >= 4} {
        incr guided $long
      }
      if {$long >= $min_run * 1000 && [[$guide getLayer] getRoutingLevel] >= 4} {
        lappend runs [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
      }
    }
    if {$guided < $min_detour * $span || $guided < 3 * $min_run * 1000 || [llength $runs] < 2} {
      continue
    }

    # points in path order from the driver
    lassign [[$driver getInst] getLocation] x y
    set points {}
    set runs [lsort -unique $runs]
    while {[llength $runs]} {
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $runs]} {incr index} {
        lassign [lindex $runs $index] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $runs $best] x y
      lappend points [list $x $y]
      set runs [lreplace $runs $best $best]
    }

    # a buffer at each point, the net's loads behind the last
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set input_net $net
    foreach point $points {
      set name round_repeater_[incr ::round_repeaters]
      set buffer [odb::dbInst_create $block $master $name]
      set output_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $output_net
      $buffer setLocation {*}$point
      $buffer setPlacementStatus PLACED
      set input_net $output_net
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        $bterm disconnect
        $bterm connect $input_net
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 919 "[$net getName]: guides [expr {$guided / 1000}] um for a span of [expr {$span / 1000}] um, [llength $points] repeaters"
    incr added [llength $points]
  }
  return $added
}

# scan-chain heads
# Sign-off counts the registers that the scan inputs reach among the port
# registers, and the top's chain heads sat 69 ps after the mean at SS and 64
# ps before it (t25, t26). The flow's list leaves the scan ports out, so the
# heads are moved and their leaves sized here with the other port registers.
proc scan_head_pins {} {
  set registers [get_fanout -from [get_ports scan_in*] -endpoints_only -only_cells -flat]
  set pins {}
  foreach cell $registers {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
      lappend pins [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
    }
  }
  return $pins
}

# early port registers
# A port register that no leaf within reach clocks nearer the mean gets a
# chain of BUFx2 in front of its clock pin, about 20 ps each at SS. The top's
# chain head u_send_return.return_valid[0] sat 64 ps early at SS and 59 ps at
# FF on a leaf of its own, with no later leaf near it (t27).
proc slow_early_port_registers {pins window} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  sta::worst_slack -max
  set mean [clock_arrival $pins]
  set added 0
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival eq "" || $mean - $arrival <= $window} {
      continue
    }
    set stages [expr {min(4, int(round(($mean - $arrival) / 20.0)))}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    lassign [$inst getLocation] x y
    $clock_pin disconnect
    for {set stage 1} {$stage <= $stages} {incr stage} {
      # names from an earlier round's session stay taken
      set name clk_late_port_[incr ::late_port_buffers]
      while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        set name clk_late_port_[incr ::late_port_buffers]
      }
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      set feed $net
    }
    $clock_pin connect $feed
    utl::info FLW 956 "[$inst getName]: clock at [format %.1f $arrival] ps, mean [format %.1f $mean] ps, $stages buffers in front"
    incr added $stages
  }
  return $added
}

# late port leaves fitted by timing
# The core reset synchronizer's leaf buffer, sized up to BUFx16f_L for its
# three registers, added 57.7 ps to them at SS, against about 46 for a
# BUFx6f_SL, and EU3's synchronized reset sat behind a BUFx8_L driving one
# register (51.6 ps at SS); run t32 read 57.6 ps at SS and 49.6 ps at FF on
# them, and its kit update 54.8 ps at FF. Each leaf buffer of a port register
# on clk that arrives more than window ps after the mean at either corner
# takes the buffer, among every BUF size in LVT and SLVT, that brings its port
# registers' latest arrival nearest the mean, timed at both corners, as long
# as no other port register ends later than the latest before it. Where the
# registers still stand more than twice the window late, the buffer that
# feeds the leaf is fitted the same way.

# arrival at a clock pin on clk at one corner, in ps, from the paths' tags
proc corner_clock_arrival {pin corner} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    lassign [$path tag] index scene edge clock
    if {$scene eq $corner && $clock eq "clk"} {
      set time [expr {1e12 * [$path arrival]}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

# the pins' arrivals less the mean of all port registers, at each corner
proc corner_deviations {pins own} {
  sta::worst_slack -max
  set deviations {}
  foreach corner $::env(CORNERS) {
    set total 0.0
    set count 0
    set times {}
    foreach pin $pins {
      set time [corner_clock_arrival $pin $corner]
      if {$time ne ""} {
        set total [expr {$total + $time}]
        incr count
      }
      lappend times $time
    }
    set mean [expr {$total / max(1, $count)}]
    foreach pin $pins time $times {
      if {$time ne "" && ([llength $own] == 0 || [lsearch -exact $own $pin] >= 0)} {
        lappend deviations [expr {$time - $mean}]
      }
    }
  }
  if {![llength $deviations]} {
    utl::error FLW 973 "no clock arrival on clk at the port registers asked for"
  }
  return [list [tcl::mathfunc::min {*}$deviations] [tcl::mathfunc::max {*}$deviations]]
}

proc fit_master {inst pins own candidates limit} {
  set best [$inst getMaster]
  set best_late [lindex [corner_deviations $pins $own] 1]
  foreach master $candidates {
    $inst swapMaster $master
    lassign [corner_deviations $pins {}] early late
    set own_late [lindex [corner_deviations $pins $own] 1]
    if {$own_late < $best_late - 0.5 && $late <= $limit + 0.5 && $early >= -$limit} {
      set best $master
      set best_late $own_late
    }
  }
  $inst swapMaster $best
  return [list [$best getName] $best_late]
}

proc fit_late_port_leaves {pins window} {
  # the timer searches arrivals only when a slack is asked for
  sta::worst_slack -max
  set clock_pins {}
  foreach pin $pins {
    if {[corner_clock_arrival $pin [lindex $::env(CORNERS) 0]] ne ""} {
      lappend clock_pins $pin
    }
  }
  set candidates {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^BUFx\d+f?_ASAP7_75t_(L|SL)$} [$master getName]]} {
        lappend candidates $master
      }
    }
  }
  lassign [corner_deviations $clock_pins {}] early limit
  set limit [expr {max($limit, -$early)}]
  set leaves {}
  foreach pin $clock_pins {
    if {[lindex [corner_deviations $clock_pins [list $pin]] 1] <= $window} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict lappend leaves [[$driver getInst] getName] $pin
    }
  }
  set fitted 0
  dict for {name own} $leaves {
    set inst [[ord::get_db_block] findInst $name]
    set before [[$inst getMaster] getName]
    set start [lindex [corner_deviations $clock_pins $own] 1]
    lassign [fit_master $inst $clock_pins $own $candidates $limit] master late
    if {$master ne $before} {
      utl::info FLW 970 "$name: $before to $master, its port registers from [format %.1f $start] to [format %.1f $late] ps after the mean"
      incr fitted
    }
    set feed [[[$inst findITerm A] getNet] getFirstOutput]
    if {$late > 2 * $window && $feed ne "NULL" && [string match BUF* [[[$feed getInst] getMaster] getName]]} {
      set parent [$feed getInst]
      set before [[$parent getMaster] getName]
      lassign [fit_master $parent $clock_pins $own $candidates $limit] master parent_late
      if {$master ne $before} {
        utl::info FLW 971 "[$parent getName], feeding $name: $before to $master, its port registers from [format %.1f $late] to [format %.1f $parent_late] ps after the mean"
        incr fitted
      }
    }
  }
  return $fitted
}

# synchronizer stages together
# EU3's reset synchronizer had its second stage, a port register, placed
# beside EU3's reset pin, 110 um from its first stage and 67 um of M3 clock
# wire from the leaf that fed its leaf buffer. Wire delay keeps its size at
# every corner while cell delay shrinks, so the register stood 40.4 ps after
# the port registers' mean at SS, 56.5 at TT and 67.5 at FF in t34's sign-off,
# where the window is 50 ps at each, and no leaf size mends a wire. Its clock
# also set the top's kit update's worst setup path (-3.8 ps at SS to
# eu3_issue_ready[2], launched 52 ps after the capture register). Nearer
# feeds chosen on the placement estimate did not hold once routed (t35's
# first try: +84.0 ps at FF). A port register more than window ps after the
# mean at either corner, alone on its clock net, whose data input comes from
# another register through buffers and inverters only (a synchronizer's later
# stage), moves beside that register and onto its clock net, and its own leaf
# buffer goes. The stages of a synchronizer belong side by side in any case.
# Its loads stay where they were, and a BUFx12f beside it drives them: moved
# with its output net alone, EU3's register drove 29.4 fF over 110 um, 128 ps
# at SS, and the path to eu3_issue_ready[2] ended at -35.6 ps (t35's second
# try). Early registers are left to the early-register step, which puts
# delay in front of them where they stand.
proc synchronizer_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match DFF* $master] && [$cell findITerm CLK] ne "NULL"} {
      return $cell
    }
    if {![regexp {^(BUF|INV|HB)} $master] || [$cell findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc join_synchronizer_stages {pins window} {
  set block [ord::get_db_block]
  sta::worst_slack -max
  set clock_pins {}
  foreach pin $pins {
    if {[corner_clock_arrival $pin [lindex $::env(CORNERS) 0]] ne ""} {
      lappend clock_pins $pin
    }
  }
  set joined 0
  foreach pin $clock_pins {
    lassign [corner_deviations $clock_pins [list $pin]] early late
    if {$late <= $window} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst findITerm D] eq "NULL"} {
      continue
    }
    set first [synchronizer_first_stage $inst]
    if {$first eq ""} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set own_net [$clock_pin getNet]
    set first_net [[$first findITerm CLK] getNet]
    if {$own_net eq $first_net || [llength [$own_net getITerms]] != 2} {
      continue
    }
    set leaf [[$own_net getFirstOutput] getInst]
    lassign [$first getLocation] x y
    set before [$inst getLocation]
    $inst setOrient [$first getOrient]
    $inst setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    # the legalization after repair then places it too
    dict unset ::masters [$inst getName]
    $clock_pin disconnect
    $clock_pin connect $first_net
    if {[string match BUF* [[$leaf getMaster] getName]] && [llength [$own_net getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $own_net
    }
    # the loads stay where they were, so a buffer beside the register drives
    # its output net back to them
    lassign $before old_x old_y
    lassign [$inst getLocation] new_x new_y
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output ne "" && abs($new_x - $old_x) + abs($new_y - $old_y) > 20000} {
      set name sync_stage_buffer_[incr ::sync_stage_buffers]
      while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        set name sync_stage_buffer_[incr ::sync_stage_buffers]
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
      set out_net [$output getNet]
      set near [odb::dbNet_create $block ${name}_net]
      $output disconnect
      $output connect $near
      [$buffer findITerm A] connect $near
      [$buffer findITerm Y] connect $out_net
      $buffer setOrient [$first getOrient]
      $buffer setLocation [expr {$new_x + [[$inst getMaster] getWidth]}] $new_y
      $buffer setPlacementStatus PLACED
    }
    utl::info FLW 980 "[$inst getName]: [format %.1f $early] to [format %.1f $late] ps from the mean, moves from [lmap value $before {expr {$value / 1000.0}}] um beside its first stage [$first getName] and onto [$first_net getName]"
    incr joined
  }
  if {$joined} {
    set ::clock_nets_split 1
  }
  return $joined
}

proc level_repair_steps {} {
  set pins [concat [port_register_pins] [scan_head_pins]]
  utl::info FLW 981 "[join_synchronizer_stages $pins 30] synchronizer stages moved beside their first stages"
  refresh_split_parasitics
  utl::info FLW 926 "scan-chain heads: [llength [scan_head_pins]], [pull_port_registers $pins 35 30] port registers moved"
  utl::info FLW 927 "[hurry_late_port_leaves $pins 45] leaf buffers of late port registers sized up"
  refresh_split_parasitics
  utl::info FLW 959 "[slow_early_port_registers $pins 35] clock buffers in front of early port registers"
  utl::info FLW 972 "[fit_late_port_leaves $pins 12] clock buffers of late port registers fitted"
  set repeaters [add_repeaters 1.8 60 BUFx12f_ASAP7_75t_L]
  utl::info FLW 925 "$repeaters repeaters on nets led round a partition"
  # The repeaters' nets are flagged for a new estimate like those of a split
  # clock net, and the next timing query stopped the stage when three
  # repeaters went onto EU3's reset (EST-0104, t34's first round).
  if {$repeaters} {
    set ::clock_nets_split 1
  }
}

rename reroute_partition_crossings reroute_partition_crossings_only
proc reroute_partition_crossings {} {
  reroute_partition_crossings_only
  widen_blocked_trunks
}

set ::repair_slew_margin 25
set ::level_constraints $::env(TOP_FLOW)/read_constraints_tree.tcl
source $::env(PROJECT_ROOT)/flow/route_repair.tcl

# The window at each corner on the new routes, which the recipe reads: the
# report above is at the slow corner alone, where t34's third round read 35.6
# ps while sign-off read 56.5 ps at TT and 67.5 ps at FF.
lassign [corner_deviations [port_register_pins] {}] early late
utl::info FLW 983 "repaired at each corner: port-register clock from [format %.1f $early] to [format %.1f $late] ps around the corner's mean"

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
