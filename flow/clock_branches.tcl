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
