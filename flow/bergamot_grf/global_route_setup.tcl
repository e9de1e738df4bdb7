source [file join [file dirname [info script]] read_constraints_tree.tcl]

# partitions
# Global routing gets no M7 over a partition, whose M7 carries the grid, and
# nothing in 1 um along the pinless north and south edges, where a
# register-tree leaf once ran into partition 1's M6 obstruction (run t18).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_low [expr {[$die yMin] / double($dbu)}]
set die_high [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grf_partition"} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x1 y1 x2 y2
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M7 -adjustment 1.0
  foreach band [list [list [expr {max($die_low, $y1 - 1.0)}] $y1] [list $y2 [expr {min($die_high, $y2 + 1.0)}]]] {
    lassign $band low high
    if {$high - $low < 0.5} {
      continue
    }
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment [list $x1 $low $x2 $high] -layer $layer -adjustment 1.0
    }
  }
}

# nets across a partition
# Global routing gives every layer over a partition no capacity (the M7 pairs
# leave it none either), but with congestion allowed it still sends a few nets
# across: tree nets from the channel above EU1 to the strip below it, on M5 as
# often as on M7, and nets that cut a partition's corner on M2 and M3. The
# detailed router follows those guides into the partition's M1 to M6
# obstruction and is left with shorts there (run t22). After each global route
# such a net gets guides of its own: an M7 trunk, which passes over a partition
# between the straps, and M4 branches and M5 stubs that stay off every macro
# and obstruction.
proc overlaps_any {rect boxes} {
  lassign $rect x1 y1 x2 y2
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} {
      return 1
    }
  }
  return 0
}

proc gcell_index {lines value} {
  return [expr {max(0, [lsearch -integer -bisect $lines $value])}]
}

proc gcell_span {lines first last limit} {
  set low [lindex $lines $first]
  set high [expr {$last + 1 < [llength $lines] ? [lindex $lines [expr {$last + 1}]] : $limit}]
  return [list $low $high]
}

proc add_guide {net layer via_layer x1 y1 x2 y2} {
  odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
}

proc reroute_partition_crossings {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set last_column [expr {[llength $columns] - 1}]
  set last_row [expr {[llength $rows] - 1}]
  # A guide must lie more than one gcell inside a partition to count, which
  # leaves alone the gcells that straddle its edge at a pin.
  set inset [expr {[lindex $columns 1] - [lindex $columns 0] + 30}]

  # blocked areas for branches, stubs and the trunk
  set partitions {}
  set low_blocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend low_blocks $rect
    if {[[$inst getMaster] getName] eq "grf_partition"} {
      lappend partitions $rect
    }
  }
  set trunk_blocks {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    switch [[$box getTechLayer] getName] {
      M4 - M5 { lappend low_blocks $rect }
      M7 { lappend trunk_blocks $rect }
    }
  }
  set inner {}
  foreach box $partitions {
    lassign $box x1 y1 x2 y2
    lappend inner [list [expr {$x1 + $inset}] [expr {$y1 + $inset}] [expr {$x2 - $inset}] [expr {$y2 - $inset}]]
  }

  # EU3 stands 64 nm under the keep-out, and global routing still sent EU3's
  # reset net along that gap to the east strip, where the router left it in
  # shorts (runs t22 and t23). A net in the gap is led round EU3 instead, so
  # its branches may lie as far from their pins as EU3 is tall.
  set gaps {}
  set reach 40
  foreach keepout $trunk_blocks {
    lassign $keepout kx1 ky1 kx2 ky2
    foreach box $partitions {
      lassign $box x1 y1 x2 y2
      if {$y2 <= $ky1 && $ky1 - $y2 < $inset && $x2 > $kx1 && $x1 < $kx2} {
        lappend gaps [list [expr {max($x1, $kx1)}] [expr {$y2 - 1}] [expr {min($x2, $kx2)}] [expr {$ky1 + 1}]]
        set reach [expr {max($reach, [gcell_index $rows $y2] - [gcell_index $rows $y1] + 2)}]
      }
    }
  }

  set crossing {}
  set round {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > 6} {
        continue
      }
      set box [$guide getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[overlaps_any $rect $gaps]} {
        lappend crossing $net
        dict set round [$net getName] 1
        break
      }
      if {[overlaps_any $rect $inner]} {
        lappend crossing $net
        break
      }
    }
  }

  set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
  set rerouted 0
  set left {}
  foreach net $crossing {
    # pins as gcell column, row and lowest routing level
    set pins {}
    foreach iterm [$net getITerms] {
      set level 7
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
            set level [expr {min($level, [$layer getRoutingLevel])}]
          }
        }
      }
      set box [$iterm getBBox]
      lappend pins [list [gcell_index $columns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [gcell_index $rows [expr {([$box yMin] + [$box yMax]) / 2}]] [expr {min($level, 4)}]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [gcell_index $columns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [gcell_index $rows [expr {([$box yMin] + [$box yMax]) / 2}]] \
            [expr {min([[$box getTechLayer] getRoutingLevel], 4)}]]
        }
      }
    }

    # The trunk takes the pin column that gives the shortest connection. Each
    # pin reaches its branch row by an M5 stub in its own column.
    set best {}
    foreach trunk [lsort -unique -integer [lmap pin $pins {lindex $pin 0}]] {
      lassign [gcell_span $columns [expr {max(0, $trunk - 1)}] [expr {min($last_column, $trunk + 1)}] [$die xMax]] tx1 tx2
      set cost 0
      set branches {}
      foreach pin $pins {
        lassign $pin column row
        set first [expr {min($column, $trunk)}]
        set last [expr {max($column, $trunk)}]
        lassign [gcell_span $columns $first $last [$die xMax]] bx1 bx2
        lassign [gcell_span $columns $column $column [$die xMax]] sx1 sx2
        set found ""
        set limit [expr {[dict exists $round [$net getName]] ? $reach : 40}]
        for {set step 0} {$step <= $limit && $found eq ""} {incr step} {
          foreach branch [list [expr {$row - $step}] [expr {$row + $step}]] {
            if {$branch < 0 || $branch > $last_row} {
              continue
            }
            lassign [gcell_span $rows $branch $branch [$die yMax]] by1 by2
            lassign [gcell_span $rows [expr {min($row, $branch)}] [expr {max($row, $branch)}] [$die yMax]] sy1 sy2
            if {$first != $last && [overlaps_any [list $bx1 $by1 $bx2 $by2] $low_blocks]} {
              continue
            }
            if {$step > 0 && [overlaps_any [list $sx1 $sy1 $sx2 $sy2] $low_blocks]} {
              continue
            }
            set found $branch
            break
          }
        }
        if {$found eq ""} {
          set cost ""
          break
        }
        lappend branches $found
        incr cost [expr {$last - $first + abs($found - $row)}]
      }
      if {$cost eq ""} {
        continue
      }
      lassign [gcell_span $rows [tcl::mathfunc::min {*}$branches] [tcl::mathfunc::max {*}$branches] [$die yMax]] ty1 ty2
      if {[overlaps_any [list $tx1 $ty1 $tx2 $ty2] $trunk_blocks]} {
        continue
      }
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $trunk $cost $branches]
      }
    }
    if {$best eq ""} {
      lappend left [$net getName]
      continue
    }

    # new guides: pin stacks, M5 stubs, M4 branches, M7 trunk
    lassign $best trunk cost branches
    $net clearGuides
    set wide_first [expr {max(0, $trunk - 1)}]
    set wide_last [expr {min($last_column, $trunk + 1)}]
    lassign [gcell_span $columns $wide_first $wide_last [$die xMax]] wx1 wx2
    lassign [gcell_span $columns $trunk $trunk [$die xMax]] cx1 cx2
    foreach pin $pins branch $branches {
      lassign $pin column row level
      lassign [gcell_span $columns $column $column [$die xMax]] px1 px2
      lassign [gcell_span $rows $row $row [$die yMax]] py1 py2
      for {set l $level} {$l < 4} {incr l} {
        set guide [add_guide $net [lindex $layers [expr {$l - 1}]] [lindex $layers $l] $px1 $py1 $px2 $py2]
        if {$l == $level} {
          $guide setIsConnectedToTerm 1
        }
      }
      lassign [gcell_span $rows $branch $branch [$die yMax]] by1 by2
      if {$branch != $row} {
        lassign [gcell_span $rows [expr {min($row, $branch)}] [expr {max($row, $branch)}] [$die yMax]] sy1 sy2
        add_guide $net [lindex $layers 3] [lindex $layers 4] $px1 $py1 $px2 $py2
        add_guide $net [lindex $layers 4] [lindex $layers 4] $px1 $sy1 $px2 $sy2
        add_guide $net [lindex $layers 3] [lindex $layers 4] $px1 $by1 $px2 $by2
      }
      set first [expr {min($column, $trunk)}]
      set last [expr {max($column, $trunk)}]
      lassign [gcell_span $columns $first $last [$die xMax]] bx1 bx2
      add_guide $net [lindex $layers 3] [lindex $layers 3] $bx1 $by1 $bx2 $by2
    }
    foreach branch [lsort -unique -integer $branches] {
      lassign [gcell_span $rows $branch $branch [$die yMax]] ry1 ry2
      add_guide $net [lindex $layers 3] [lindex $layers 4] $cx1 $ry1 $cx2 $ry2
      add_guide $net [lindex $layers 4] [lindex $layers 5] $wx1 $ry1 $wx2 $ry2
      add_guide $net [lindex $layers 5] [lindex $layers 6] $wx1 $ry1 $wx2 $ry2
    }
    lassign [gcell_span $rows [tcl::mathfunc::min {*}$branches] [tcl::mathfunc::max {*}$branches] [$die yMax]] ty1 ty2
    add_guide $net [lindex $layers 6] [lindex $layers 6] $wx1 $ty1 $wx2 $ty2
    incr rerouted
  }
  if {[llength $crossing] > 0} {
    utl::info FLW 910 "[llength $crossing] nets routed across a partition, $rerouted given an M7 trunk"
  }
  if {[llength $left] > 0} {
    utl::warn FLW 911 "no legal M7 trunk for [join $left {, }]"
  }
}

# The flow's incremental routes after repair stop on any overflow that is left.
# The remaining overflow goes to the detailed router, which has the 25% that
# the platform holds back, so every global route here allows it.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    ::global_route_stock -allow_congestion {*}$args
    if {"-start_incremental" ni $args} {
      reroute_partition_crossings
    }
  }
}
