# mean clock arrival of register clock pins, in ps, at the loaded corner
proc clock_arrival {pins} {
  # the timer searches arrivals only when a slack is asked for
  sta::worst_slack -max
  set total 0.0
  set count 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      set total [expr {$total + [$path arrival]}]
      incr count
    }
  }
  return [expr {$count ? 1e12 * $total / $count : 0.0}]
}

# registers below a clock net, through its buffers
proc branch_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[branch_registers [$output getNet]]
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}

# clock pins of the registers that a data port reaches or that reach an output
# port with no other register between, as sign-off counts them in func
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![string match clk $name] && ![string match scan_* $name]} {
      lappend inputs $port
    }
  }
  set registers [get_fanout -from $inputs -endpoints_only -only_cells -flat]
  lappend registers {*}[get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]
  set pins {}
  set seen {}
  foreach cell $registers {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [dict exists $seen [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    dict set seen [$inst getName] 1
    lappend pins [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
  }
  return $pins
}

# the port registers' clock arrivals around their mean, in ps at the loaded
# corner with the latest arrival, as sign-off's window counts them
proc port_register_spread {pins} {
  set mean [clock_arrival $pins]
  set early 0.0
  set late 0.0
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set early [expr {min($early, $arrival - $mean)}]
    set late [expr {max($late, $arrival - $mean)}]
  }
  return [list $mean $early $late]
}

proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {1e12 * [$path arrival]}]
}

# Port registers whose clock arrives more than window ps from the mean of the
# port registers move to the leaf net nearby, behind the same clock gate or
# none, whose registers' arrival lies nearest that mean. A port register left at the far end of a long branch
# otherwise breaks the arrival window that the port budgets assume.
# A leaf takes registers only up to capacity. Judged by its arrival before the
# moves, one leaf of run p28's tree took 87 operand registers (97 in all,
# against the builder's clusters of 10), and after routing they were clocked
# 68 ps after the port registers' mean.
proc pull_port_registers {pins window radius {capacity 16}} {
  set block [ord::get_db_block]
  set reach [expr {$radius * [$block getDbUnitsPerMicron]}]
  sta::worst_slack -max
  set mean [clock_arrival $pins]

  # clock nets behind each gate, through its buffers
  set gated_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      dict set gated_nets [$net getName] [$inst getName]
      foreach sink [$net getITerms] {
        set output [[$sink getInst] findITerm Y]
        if {![$sink isOutputSignal] && [string match BUF* [[[$sink getInst] getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }

  # leaf nets, their arrival and registers
  set leaves {}
  set load {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers 0
    set arrival ""
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
        if {!$registers} {
          set arrival [pin_arrival [get_pins [[$sink getInst] getName]/CLK]]
        }
        incr registers
      }
    }
    if {$registers} {
      lappend leaves [list $net [$inst getLocation] $arrival]
      dict set load [$net getName] $registers
    }
  }

  set moved 0
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival eq "" || abs($arrival - $mean) <= $window} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    set domain ""
    if {[dict exists $gated_nets [[[$inst findITerm CLK] getNet] getName]]} {
      set domain [dict get $gated_nets [[[$inst findITerm CLK] getNet] getName]]
    }
    set best ""
    set best_error [expr {abs($arrival - $mean)}]
    foreach leaf $leaves {
      lassign $leaf net location leaf_arrival
      lassign $location leaf_x leaf_y
      if {$leaf_arrival eq "" || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
        continue
      }
      set leaf_domain ""
      if {[dict exists $gated_nets [$net getName]]} {
        set leaf_domain [dict get $gated_nets [$net getName]]
      }
      if {$leaf_domain ne $domain || [dict get $load [$net getName]] >= $capacity} {
        continue
      }
      set error [expr {abs($leaf_arrival - $mean)}]
      if {$error < $best_error - 10} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      utl::warn FLW 561 "[$inst getName]: clock at [format %.1f $arrival] ps, mean [format %.1f $mean] ps, no leaf nearer the mean within reach"
      continue
    }
    set clock_pin [$inst findITerm CLK]
    dict incr load [[$clock_pin getNet] getName] -1
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr load [$best getName]
    utl::info FLW 562 "[$inst getName]: clock at [format %.1f $arrival] ps, mean [format %.1f $mean] ps, moves to [$best getName] ([format %.1f $best_error] ps from the mean)"
    incr moved
  }
  return $moved
}

# useful skew at the leaves
# Registers that miss setup at their data inputs, while their outputs and
# their hold have slack to give, get a delay buffer between their leaf and
# their clock pins, one a round. The bank read-address and write-data
# registers of run p17 were clocked 20 to 80 ps ahead of the issue queue's
# registers that drive them, with over 280 ps of slack after them. Registers
# behind a clock gate and port registers keep their arrival, since the gated
# branches are balanced and the port budgets hold the port registers to a
# window. On a routed database the extracted parasitics are read again over
# the estimate after each round.
proc delay_capture_registers {margin step rounds {spef ""}} {
  set block [ord::get_db_block]
  set delay_cell BUFx4_ASAP7_75t_L
  set port_registers {}
  foreach pin [port_register_pins] {
    dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }

  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack -max
    set chosen {}
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[$net getSigType] ne "CLOCK" || [string match *gated_clk* [$net getName]] || [string match *_delayed_* [$net getName]]} {
        continue
      }
      set loads {}
      set registers {}
      foreach sink [$net getITerms] {
        set sink_inst [$sink getInst]
        set name [$sink_inst getName]
        if {[$sink isOutputSignal] || [[$sink getMTerm] getName] ne "CLK" || ![string match *DF* [[$sink_inst getMaster] getName]]
            || [dict exists $port_registers $name]} {
          continue
        }
        set setup_in 1e9
        set setup_out 1e9
        set hold_in 1e9
        foreach pin [get_pins -quiet $name/D] {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && $slack < $setup_in} { set setup_in $slack }
        }
        foreach pin [concat [get_pins -quiet $name/D] [get_pins -quiet $name/SI]] {
          set slack [get_property $pin slack_min]
          if {$slack ne "" && $slack < $hold_in} { set hold_in $slack }
        }
        foreach pin [concat [get_pins -quiet $name/Q] [get_pins -quiet $name/QN]] {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && $slack < $setup_out} { set setup_out $slack }
        }
        if {$setup_in < $margin && $setup_out - $setup_in > 2 * $step && $hold_in - $step >= 10} {
          lappend loads [get_pins $name/CLK]
          lappend registers $sink_inst
        }
      }
      if {[llength $loads]} {
        lappend chosen [list [$net getName] $loads $registers]
      }
    }
    if {![llength $chosen]} {
      break
    }
    set delayed 0
    foreach leaf $chosen {
      lassign $leaf net_name loads registers
      set base [string map {\\ "" . _ [ _ ] _} $net_name]
      insert_buffer -net [get_nets $net_name] -load_pins $loads -buffer_cell $delay_cell \
        -buffer_name ${base}_skew_$round -net_name ${base}_skewed_$round
      [[[lindex $registers 0] findITerm CLK] getNet] setSigType CLOCK
      incr delayed [llength $loads]
    }
    estimate_parasitics -placement
    if {$spef ne ""} {
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
      }
    }
    incr total $delayed
    utl::info FLW 596 "useful skew round $round: $delayed registers on [llength $chosen] leaves delayed, worst setup slack [format %.1f [sta::worst_slack -max]] ps"
  }
  return $total
}

# late branches of port registers
# The builder feeds its leaves from trunk nets that can reach across a corner
# of the partition. In p29's tree, a repeater on one such net fed 18 leaves
# over 70 um, and the leaves at the far corner began 48 ps after it: their
# operand registers were clocked 45 to 50 ps after the port registers' mean at
# the slow corner and stayed so through every round of the repair stage, which
# works at the leaves. Leaves that hold port registers more than window ps
# late are grouped by the trunk net that feeds them, and each group moves to a
# new buffer at the group's centre, the size of the trunk's driver. Three
# feeds are tried: the driver's own input, which puts the group at the
# driver's level, and the two clock nets of the same gate or none, with at
# most 400 registers below them, whose pins, counted with 0.3 ps for each um
# to the centre and 25 ps for the new buffer, would start the group's leaves
# nearest the arrival that brings its latest port register to 10 ps after the
# mean. A new load on a feed delays the registers below it too, so the feed is
# kept that leaves the least sum of all the port registers' distances past the
# window, without taking the group's earliest more than window ps early; a
# group that no feed takes 5 ps off that sum is left as it was.
proc split_late_port_branches {pins window} {
  set block [ord::get_db_block]
  array unset ::registers_below_count
  set mean [clock_arrival $pins]
  set trunks {}
  set group_pins {}
  foreach pin $pins {
    set leaf_driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf [$leaf_driver getInst]
    dict lappend group_pins [$leaf getName] $pin
    set arrival [pin_arrival $pin]
    if {$arrival eq "" || $arrival - $mean <= $window} {
      continue
    }
    set trunk [[$leaf findITerm A] getNet]
    if {$trunk eq "NULL" || [$trunk getFirstOutput] eq "NULL"} {
      continue
    }
    dict set trunks [$trunk getName] [$leaf getName] $leaf
  }

  set split 0
  dict for {trunk_name leaves} $trunks {
    set trunk [$block findNet $trunk_name]
    set driver [[$trunk getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 977 "$trunk_name: driven by [$driver getName], not a buffer; leaves [dict keys $leaves] left as they are"
      continue
    }
    sta::worst_slack -max
    set watched {}
    set sum_x 0
    set sum_y 0
    set start 0.0
    dict for {name leaf} $leaves {
      lappend watched {*}[dict get $group_pins $name]
      lassign [$leaf getLocation] x y
      incr sum_x $x
      incr sum_y $y
      set start [expr {$start + [pin_arrival [get_pins [$leaf getName]/A]]}]
    }
    set count [dict size $leaves]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set start [expr {$start / $count}]
    lassign [pin_range $watched] early late
    set before_early [expr {$early - $mean}]
    set before_late [expr {$late - $mean}]
    lassign [window_excess $pins $mean $window] before_excess
    set feeds [list [[$driver findITerm A] getNet]]
    # a new buffer's own delay, about 25 ps, comes after the feed's start
    set target [expr {$start - ($before_late - 10) - 25}]
    foreach nearby [early_clock_nets [clock_domain $trunk] $centre_x $centre_y $target [list $trunk [lindex $feeds 0]] 400 2] {
      lassign $nearby net cost
      if {$cost + 25 < $start - 10} {
        lappend feeds $net
      }
    }

    set base [string map {\\ "" . _ [ _ ] _} $trunk_name]
    set copy [odb::dbInst_create $block [$driver getMaster] ${base}_port_branch]
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${base}_port_branch_net]
    $branch setSigType CLOCK
    [$copy findITerm Y] connect $branch
    dict for {name leaf} $leaves {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $branch
    }
    set best ""
    set best_excess [expr {$before_excess - 5}]
    foreach feed $feeds {
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect $feed
      estimate_parasitics -placement
      lassign [pin_range $watched] early late
      set early [expr {$early - $mean}]
      set late [expr {$late - $mean}]
      lassign [window_excess $pins $mean $window] excess
      utl::info FLW 978 "$trunk_name: [llength $watched] port registers below leaves [dict keys $leaves] from [format %.1f $before_early] to [format %.1f $before_late] ps, fed from [$feed getName] [format %.1f $early] to [format %.1f $late] ps; the port registers' excess over the window [format %.1f $excess] ps, before [format %.1f $before_excess] ps"
      if {$excess < $best_excess && $early >= -$window} {
        set best $feed
        set best_excess $excess
      }
    }
    if {$best eq ""} {
      dict for {name leaf} $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $trunk
      }
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $branch
      estimate_parasitics -placement
      utl::warn FLW 977 "$trunk_name: no feed takes 5 ps off the port registers' excess for leaves [dict keys $leaves], left as they are"
      continue
    }
    if {$best ne [lindex $feeds end]} {
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect $best
      estimate_parasitics -placement
    }
    utl::info FLW 979 "$trunk_name: leaves [dict keys $leaves] move to [$copy getName], fed from [$best getName]"
    incr split
  }
  return $split
}

# the clock gate above a clock net, through its buffers, or "" for none
proc clock_domain {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# clock nets of a domain whose driver or sink pins, counted with 0.3 ps for
# each um to a point, start a new branch there nearest a target arrival, best
# first, up to count of them: each as the net and that start in ps. Nets with
# more than limit registers below them are passed over, since a new load
# delays all of them.
proc early_clock_nets {domain x y target exclude limit count} {
  set block [ord::get_db_block]
  set per_dbu [expr {0.3 / [$block getDbUnitsPerMicron]}]
  set skip {}
  foreach net $exclude {
    dict set skip [$net getName] 1
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $skip [$net getName]] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [clock_domain $net] ne $domain
        || [registers_below $net] > $limit} {
      continue
    }
    set best ""
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set arrival [pin_arrival $pin]
      if {$arrival eq ""} {
        continue
      }
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set cost [expr {$arrival + $per_dbu * (abs($pin_x - $x) + abs($pin_y - $y))}]
      if {$best eq "" || abs($cost - $target) < abs($best - $target)} {
        set best $cost
      }
    }
    if {$best ne ""} {
      lappend found [list $net $best [expr {abs($best - $target)}]]
    }
  }
  set found [lsort -real -index 2 $found]
  return [lmap entry [lrange $found 0 [expr {$count - 1}]] {lrange $entry 0 1}]
}

# registers below a clock net, through its buffers
proc registers_below {net} {
  if {[info exists ::registers_below_count([$net getName])]} {
    return $::registers_below_count([$net getName])
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [registers_below [$output getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  set ::registers_below_count([$net getName]) $count
  return $count
}

# register clock pins against a window round a mean arrival: the sum of
# their distances past the window, in ps, and how many lie past it
proc window_excess {pins mean window} {
  sta::worst_slack -max
  set excess 0.0
  set count 0
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival ne "" && abs($arrival - $mean) > $window} {
      set excess [expr {$excess + abs($arrival - $mean) - $window}]
      incr count
    }
  }
  return [list $excess $count]
}

# earliest and latest clock arrival of some register clock pins, in ps
proc pin_range {pins} {
  sta::worst_slack -max
  set early ""
  set late ""
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
    if {$late eq "" || $arrival > $late} {
      set late $arrival
    }
  }
  return [list $early $late]
}
