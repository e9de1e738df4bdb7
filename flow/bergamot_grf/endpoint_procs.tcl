# last endpoints
# A scripted ECO on a routed top for the few endpoints that repair_timing
# leaves (RSZ-0064), one kind of change for each kind of miss: a hold
# endpoint takes delay cells in front of its pin, and a setup endpoint of a
# path launched by a register takes a repeater halfway along the path's
# longest net. Each change is timed at every corner of the session, on the
# routed parasitics with the changed nets on the placement estimate, and is
# undone where it does not help or costs the other check its floor.

# nets whose pins changed since before, and the nets named in extra, take
# the placement estimate; every other net keeps the routed parasitics of spef
proc endpoint_parasitics {spef before {extra {}}} {
  set block [ord::get_db_block]
  set names $extra
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      lappend names $name
    }
  }
  set list [file rootname $spef]_changed.txt
  set file [open $list w]
  puts $file [join $names \n]
  close $file
  set kept [file rootname $spef]_kept.spef
  exec awk -v list=$list {
    BEGIN { while ((getline name < list) > 0) { wanted[name] = 1 } }
    /^\*[0-9]+ / { if ($2 in wanted) { mapped[$1] = 1 } }
    /^\*D_NET / { if (($2 in mapped) || ($2 in wanted)) { skip = 1 } }
    !skip { print }
    skip && /^\*END/ { skip = 0 }
  } $spef > $kept
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $kept
  }
}

# worst slack in ps at one pin, over every corner of the session, or "" for
# an unconstrained pin
proc endpoint_slack {pin min_max} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach end [find_timing_paths -to $pin -path_delay $min_max -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {1e12 * [$end slack]}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# endpoints under target ps at any corner, worst first, as {name slack pin};
# a path end lasts only until the next search, so its pin is kept
proc failing_endpoints {min_max target count} {
  set ends {}
  foreach corner $::env(CORNERS) {
    foreach end [find_timing_paths -path_delay $min_max -corner $corner -slack_max $target \
                   -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      set name [get_full_name [$end pin]]
      set slack [expr {1e12 * [$end slack]}]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
        dict set ends $name [list $slack [$end pin]]
      }
    }
  }
  return [lsort -real -index 1 [lmap {name entry} $ends {list $name [lindex $entry 0] [lindex $entry 1]}]]
}

# place of a pin of the netlist in database units
proc endpoint_pin_xy {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  }
  return [list $x $y]
}

# A point inside a macro moves 1 um past the macro's nearest edge.
proc outside_macros {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set gaps [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $dbu}] $y] \
                   [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $dbu}] $y] \
                   [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $dbu}]] \
                   [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $dbu}]]]
    lassign [lindex [lsort -integer -index 0 $gaps] 0] gap x y
  }
  return [list $x $y]
}

# a buffer driven by net, at x y, whose output net takes over the given
# loads (iterms and bterms)
proc endpoint_buffer {net loads cell x y prefix} {
  set block [ord::get_db_block]
  set name ${prefix}_[incr ::endpoint_buffers]
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name ${prefix}_[incr ::endpoint_buffers]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [outside_macros $x $y] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a buffer taken out again before any wire changed
proc endpoint_unbuffer {buffer} {
  set block [ord::get_db_block]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  foreach bterm [$output getBTerms] {
    lappend loads $bterm
  }
  odb::dbInst_destroy $buffer
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
}

# Hold endpoints under target ps take a delay cell (cell) in front of their
# pin, all of them at once and then timed, up to three in a chain. A cell
# that takes an endpoint's setup under setup_floor ps comes out again and
# ends that endpoint's chain. Each pass times the design once, so that a
# few dozen endpoints cost a few passes.
proc mend_hold_endpoints {target setup_floor cell spef before} {
  set open {}
  foreach entry [failing_endpoints min $target 50] {
    lassign $entry name - pin
    if {[$pin is_top_level_port]} {
      utl::warn FLW 985 "$name: a hold endpoint at an output port takes no delay cell here"
      continue
    }
    set hold [endpoint_slack $pin min]
    if {$hold ne "" && $hold < $target} {
      dict set open $name [list $pin $hold [endpoint_slack $pin max] {}]
    }
  }
  set start $open
  set done {}
  for {set pass 1} {$pass <= 3 && [dict size $open]} {incr pass} {
    set trial {}
    dict for {name entry} $open {
      lassign $entry pin hold setup chain
      set iterm [sta::sta_to_db_pin $pin]
      lassign [endpoint_pin_xy $pin] x y
      dict set trial $name [endpoint_buffer [$iterm getNet] [list $iterm] $cell $x $y endpoint_hold]
    }
    endpoint_parasitics $spef $before
    set next {}
    dict for {name buffer} $trial {
      lassign [dict get $open $name] pin hold setup chain
      set new_hold [endpoint_slack $pin min]
      set new_setup [endpoint_slack $pin max]
      if {$new_setup ne "" && $new_setup < $setup_floor} {
        endpoint_unbuffer $buffer
        dict set done $name [list $pin $hold $setup $chain]
        continue
      }
      lappend chain $buffer
      if {$new_hold >= $target || [llength $chain] == 3} {
        dict set done $name [list $pin $new_hold $new_setup $chain]
      } else {
        dict set next $name [list $pin $new_hold $new_setup $chain]
      }
    }
    set open $next
  }
  endpoint_parasitics $spef $before
  set mended 0
  dict for {name entry} [dict merge $done $open] {
    lassign $entry pin - - chain
    lassign [dict get $start $name] - start_hold start_setup
    set hold [endpoint_slack $pin min]
    set setup [endpoint_slack $pin max]
    utl::info FLW 986 "$name: [llength $chain] delay cells, hold from [format %.1f $start_hold] to [format %.1f $hold] ps,\
 setup from [format %.1f $start_setup] to [format %.1f $setup] ps"
    if {$hold < $target} {
      utl::warn FLW 987 "$name: hold stays at [format %.1f $hold] ps, under the stage's [format %.1f $target] ps, with setup at [format %.1f $setup] ps against its floor of [format %.1f $setup_floor] ps"
    }
    if {[llength $chain]} {
      incr mended
    }
  }
  return $mended
}

# Each setup endpoint under target ps whose path starts at a register takes
# repeaters, up to three, one on each of the path's longest nets that runs
# more than min_length um from its driver to the path's load: the repeater
# stands halfway from the driver to the middle of the loads beyond half that
# length, and drives them. The placement estimate of a long net can be far
# from its route (a net led round a partition read 250 ps faster on it), so
# each cell of cells is judged by its gain over the same net on the
# estimate, and the best is kept if it gains at least 2 ps and leaves the
# endpoint's hold at or above hold_floor ps.
proc long_path_net {endpoint min_length tried} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # The path's pins run from its endpoint back through the launching
  # register's clock pin to the clock source; its data part ends at that
  # clock pin, and a path without one starts at an input port.
  set worst [lindex [find_timing_paths -to $endpoint -path_delay max -corner [lindex $::env(CORNERS) 0] \
                       -group_path_count 1 -endpoint_path_count 1] 0]
  set pins {}
  set launched 0
  foreach pin [[$worst path] pins] {
    if {[get_property $pin is_register_clock]} {
      set launched 1
      break
    }
    lappend pins $pin
  }
  if {!$launched} {
    return ""
  }
  set longest ""
  for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
    set load [lindex $pins $index]
    set driver [lindex $pins [expr {$index + 1}]]
    if {[$driver is_top_level_port] || [get_property $driver direction] ne "output"} {
      continue
    }
    if {[dict exists $tried [[[sta::sta_to_db_pin $driver] getNet] getName]]} {
      continue
    }
    lassign [endpoint_pin_xy $driver] dx dy
    lassign [endpoint_pin_xy $load] lx ly
    set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$length > $min_length * $dbu && ($longest eq "" || $length > [lindex $longest 1])} {
      set longest [list $driver $length]
    }
  }
  return $longest
}

# The loads of a driver's net that lie beyond half of length from it, and
# the point halfway from the driver to their middle, where a repeater for
# them stands.
proc repeater_site {driver length} {
  set net [[sta::sta_to_db_pin $driver] getNet]
  lassign [endpoint_pin_xy $driver] dx dy
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {abs($x - $dx) + abs($y - $dy) > $length / 2} {
      lappend loads $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $dx) + abs($y - $dy) > $length / 2} {
      lappend loads $bterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  set count [llength $loads]
  return [list $loads [expr {($dx + $sum_x / $count) / 2}] [expr {($dy + $sum_y / $count) / 2}]]
}

proc mend_long_setup_nets {target min_length cells hold_floor spef before} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mended 0
  set tried {}
  foreach entry [failing_endpoints max $target 20] {
    lassign $entry name - endpoint
    set start_setup [endpoint_slack $endpoint max]
    set added 0
    while {$added < 3} {
      set setup [endpoint_slack $endpoint max]
      if {$setup eq "" || $setup >= $target} {
        break
      }
      set longest [long_path_net $endpoint $min_length $tried]
      if {$longest eq ""} {
        utl::warn FLW 988 "$name: setup [format %.1f $setup] ps, and no net of its path that this stage has not tried runs over $min_length um"
        break
      }
      lassign $longest driver length
      set net [[sta::sta_to_db_pin $driver] getNet]
      set net_name [$net getName]
      dict set tried $net_name 1
      lassign [repeater_site $driver $length] loads x y
      set count [llength $loads]
      # the net as it stands, on the estimate
      endpoint_parasitics $spef $before [list $net_name]
      set estimated [endpoint_slack $endpoint max]
      set best ""
      foreach cell $cells {
        set buffer [endpoint_buffer $net $loads $cell $x $y endpoint_repeater]
        endpoint_parasitics $spef $before
        set new_setup [endpoint_slack $endpoint max]
        set new_hold [endpoint_slack $endpoint min]
        endpoint_unbuffer $buffer
        if {$new_hold ne "" && $new_hold < $hold_floor} {
          continue
        }
        if {$best eq "" || $new_setup > [lindex $best 1]} {
          set best [list $cell $new_setup $new_hold]
        }
      }
      if {$best eq "" || [lindex $best 1] < $estimated + 2.0} {
        endpoint_parasitics $spef $before
        utl::warn FLW 989 "$name: setup [format %.1f $setup] ps; no repeater on $net_name ([format %.1f [expr {$length / double($dbu)}]] um) gains 2 ps on the estimate"
        continue
      }
      lassign $best cell new_setup new_hold
      set buffer [endpoint_buffer $net $loads $cell $x $y endpoint_repeater]
      endpoint_parasitics $spef $before
      utl::info FLW 990 "$name: [$buffer getName] ($cell) at [format %.1f [expr {$x / double($dbu)}]] [format %.1f [expr {$y / double($dbu)}]] um on $net_name,\
 [format %.1f [expr {$length / double($dbu)}]] um to the path's load, drives $count of its loads; on the estimate setup from [format %.1f $estimated] to [format %.1f $new_setup] ps,\
 hold [format %.1f $new_hold] ps"
      incr added
    }
    if {$added} {
      utl::info FLW 995 "$name: $added repeaters, setup from [format %.1f $start_setup] to [format %.1f [endpoint_slack $endpoint max]] ps with the new nets on the estimate"
      incr mended
    }
  }
  return $mended
}

# the data part of an endpoint's worst path at one check, as {driver load}
# pairs of pins from the endpoint back; launched is set when the path starts
# at a register
proc path_net_pairs {endpoint min_max launched_var} {
  upvar $launched_var launched
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach end [find_timing_paths -to $endpoint -path_delay $min_max -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
        set worst [list [$end slack] [[$end path] pins]]
      }
    }
  }
  set pins {}
  set launched 0
  foreach pin [lindex $worst 1] {
    if {[get_property $pin is_register_clock]} {
      set launched 1
      break
    }
    lappend pins $pin
  }
  set pairs {}
  for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
    set driver [lindex $pins [expr {$index + 1}]]
    if {![$driver is_top_level_port] && [get_property $driver direction] eq "output"} {
      lappend pairs [list $driver [lindex $pins $index]]
    }
  }
  return $pairs
}


# A buffer that stands well off the way from its driver to its load makes
# the path go out and back: after the repair rounds move a synchronizer's
# second stage beside its first, the buffers that once led its output from
# its old place to its loads still lead north and then back south, and a
# repeater on such a path gains nothing once routed. Each setup endpoint
# under target ps whose path starts at a register loses such buffers, one at
# a time, the largest detour first: a buffer with one load, on a net with one
# load, whose way from its driver through it to its load runs more than
# detour um longer than the straight way, as long as that straight way is
# max_length um or less.
proc bypass_detour_buffers {target detour max_length spef before} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mended 0
  foreach entry [failing_endpoints max $target 20] {
    lassign $entry name - endpoint
    set start_setup [endpoint_slack $endpoint max]
    if {$start_setup eq "" || $start_setup >= $target} {
      continue
    }
    set removed {}
    while {[llength $removed] < 8} {
      set best ""
      foreach pair [path_net_pairs $endpoint max launched] {
        set inst [sta::sta_to_db_inst [[lindex $pair 0] instance]]
        if {!$launched || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {[llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]] != 0
            || [llength [$in_net getITerms]] != 2 || [llength [$in_net getBTerms]] != 0} {
          continue
        }
        set driver [$in_net getFirstOutput]
        set load ""
        foreach iterm [$out_net getITerms] {
          if {[$iterm getInst] ne $inst} {
            set load $iterm
          }
        }
        if {$driver eq "NULL" || $load eq ""} {
          continue
        }
        lassign [$driver getAvgXY] - dx dy
        lassign [$inst getLocation] bx by
        lassign [$load getAvgXY] - lx ly
        set straight [expr {abs($lx - $dx) + abs($ly - $dy)}]
        set through [expr {abs($bx - $dx) + abs($by - $dy) + abs($lx - $bx) + abs($ly - $by)}]
        if {$through - $straight > $detour * $dbu && $straight <= $max_length * $dbu
            && ($best eq "" || $through - $straight > [lindex $best 1])} {
          set best [list $inst [expr {$through - $straight}] $straight]
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best inst saved straight
      lappend removed "[$inst getName] ([format %.0f [expr {$saved / double($dbu)}]] um)"
      bypass_buffer $inst
      endpoint_parasitics $spef $before
    }
    if {[llength $removed]} {
      utl::info FLW 997 "$name: [llength $removed] buffers off the way taken out ([join $removed {, }]);\
 setup [format %.1f $start_setup] ps before"
      incr mended
    } else {
      utl::warn FLW 988 "$name: setup [format %.1f $start_setup] ps, and no buffer of its path stands $detour um off the way"
    }
  }
  return $mended
}

# Hold endpoints still under target ps after the delay cells: buffers and
# inverters on the worst hold path move to their next slower flavour (SLVT
# to LVT, LVT to RVT), nearest the endpoint first, one at a time, each kept
# while it raises the endpoint's hold and leaves its setup at setup_floor ps
# or more. Flavour twins share their outline and pins, so the nets keep
# their wires. A path whose setup cannot pay for a whole delay cell can pay
# for such a swap, about 2.5 ps at FF for 7.5 ps at SS.
proc swap_hold_endpoints {target setup_floor} {
  set db [ord::get_db]
  set mended 0
  foreach entry [failing_endpoints min $target 50] {
    lassign $entry name - pin
    if {[$pin is_top_level_port]} {
      continue
    }
    set hold [endpoint_slack $pin min]
    set setup [endpoint_slack $pin max]
    if {$hold eq "" || $hold >= $target} {
      continue
    }
    set start_hold $hold
    set start_setup $setup
    set swapped {}
    foreach pair [path_net_pairs $pin min launched] {
      set inst [sta::sta_to_db_inst [[lindex $pair 0] instance]]
      set master [[$inst getMaster] getName]
      if {![regexp {^((?:BUF|INV)\S*)_ASAP7_75t_(SL|L)$} $master -> stem flavour]} {
        continue
      }
      set twin [$db findMaster ${stem}_ASAP7_75t_[dict get {SL L L R} $flavour]]
      if {$twin eq "NULL"} {
        continue
      }
      set old [$inst getMaster]
      $inst swapMaster $twin
      set new_hold [endpoint_slack $pin min]
      set new_setup [endpoint_slack $pin max]
      if {$new_setup < $setup_floor || $new_hold <= $hold} {
        $inst swapMaster $old
        continue
      }
      lappend swapped "[$inst getName] $master to [$twin getName]"
      set hold $new_hold
      set setup $new_setup
      if {$hold >= $target} {
        break
      }
    }
    set hold [endpoint_slack $pin min]
    set setup [endpoint_slack $pin max]
    utl::info FLW 998 "$name: [llength $swapped] cells to a slower flavour ([join $swapped {, }]), hold from [format %.1f $start_hold] to [format %.1f $hold] ps,\
 setup from [format %.1f $start_setup] to [format %.1f $setup] ps"
    if {[llength $swapped]} {
      incr mended
    }
  }
  return $mended
}

# port budgets from the routed tree, read again as the repair rounds and the
# kit stage read them
proc endpoint_port_budgets {} {
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  source $::env(TOP_FLOW)/read_constraints_tree.tcl
}

proc endpoint_report {stage} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 991 "$stage, $corner: setup WNS [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
 hold WNS [format %.1f [sta::worst_slack -min -corner $corner]] ps"
  }
  report_repair_state $stage
}

# The ECO as a whole, on the loaded routed database: repeaters for setup
# endpoints under setup_target, delay cells for hold endpoints under
# hold_target, legalization of the new cells alone, and new routes for the
# nets whose pins changed. The database is written to routed_db (with
# routes, fill and supply pins) and its routes extracted into
# spef_stem_repaired.spef.
# reread, a command, reads the port budgets again after each extraction.
# It returns the number of endpoints changed; with none, nothing is written.
proc endpoint_eco {setup_target hold_target routed_db spef_stem reread} {
  set block [ord::get_db_block]
  set spef ${spef_stem}_routed.spef
  set copy ${spef_stem}_routed.odb
  estimate_parasitics -placement
  write_db $copy
  extract_routed $copy $spef
  file delete $copy
  eval $reread
  endpoint_report "before the endpoint repair"

  set before [net_signatures $block]
  set masters [placed_masters $block]
  remove_fillers
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
  global_route -start_incremental
  # A level may take buffers off the way out of failing setup paths in place
  # of repeaters (::endpoint_detour, um), and let hold endpoints that take
  # no more delay cells swap flavours (::endpoint_swap_floor, the setup
  # floor in ps for such swaps).
  if {[info exists ::endpoint_detour]} {
    set long [bypass_detour_buffers $setup_target $::endpoint_detour 120 $spef $before]
  } else {
    set long [mend_long_setup_nets $setup_target 40 {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 0 $spef $before]
  }
  set delayed [mend_hold_endpoints $hold_target 10 BUFx2_ASAP7_75t_L $spef $before]
  set swapped 0
  if {[info exists ::endpoint_swap_floor]} {
    set swapped [swap_hold_endpoints $hold_target $::endpoint_swap_floor]
  }
  utl::info FLW 992 "$long setup endpoints took repeaters or lost buffers, $delayed hold endpoints took delay cells, $swapped swapped flavours"
  if {$long + $delayed + $swapped == 0} {
    return 0
  }

  legalize_changed $block $masters
  set rerouted [destroy_changed_wires $block $before]
  utl::info FLW 993 "$rerouted nets lose their wires and are routed again"
  global_route -end_incremental -allow_congestion -resistance_aware -verbose
  set drc_report $::env(REPORTS_DIR)/6_0_endpoints_drc.rpt
  # As in the rounds, violations that the router leaves are reported and
  # the database is still written, for sign-off's routing check to judge.
  if {[route_eco $drc_report $routed_db 5]} {
    utl::warn FLW 994 "detailed routing left violations, listed in $drc_report"
  }
  extract_routed $routed_db ${spef_stem}_repaired.spef
  eval $reread
  endpoint_report "after the endpoint repair"
  return [expr {$long + $delayed + $swapped}]
}
