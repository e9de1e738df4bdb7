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
